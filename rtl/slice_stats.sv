module slice_stats
  import cas_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic [1:0]             accept_count,
  input  logic                   issue_now,
  input  logic                   nack_valid,
  input  logic                   rsp_done,
  input  logic                   retry_now,
  input  logic                   credit_wait,
  input  logic                   table_full,
  input  logic                   queue_full,

  input  logic                   stat_in_valid,
  input  logic                   stat_in_done,
  input  logic [STAT_HOPS_W-1:0] stat_in_hops,
  input  logic [STAT_SEL_W-1:0]  stat_in_counter,
  input  logic [STAT_DATA_W-1:0] stat_in_data,
  output logic                   stat_out_valid,
  output logic                   stat_out_done,
  output logic [STAT_HOPS_W-1:0] stat_out_hops,
  output logic [STAT_SEL_W-1:0]  stat_out_counter,
  output logic [STAT_DATA_W-1:0] stat_out_data
);

  logic [STAT_DATA_W-1:0] counter [STAT_COUNTERS];
  logic [1:0]             event_now [STAT_COUNTERS];
  logic [1:0]             increment [STAT_COUNTERS];
  logic                   event_any;
  logic                   increment_any;
  logic                   event_clk;
  logic                   counters_clk;
  logic                   here;
  logic                   chain_clk;

  // counter order follows the register map
  assign event_now[0] = accept_count;
  assign event_now[1] = {1'b0, issue_now};
  assign event_now[2] = {1'b0, nack_valid};
  assign event_now[3] = {1'b0, rsp_done};
  assign event_now[4] = {1'b0, retry_now};
  assign event_now[5] = {1'b0, credit_wait};
  assign event_now[6] = {1'b0, table_full};
  assign event_now[7] = {1'b0, queue_full};

  // events are registered before counting, because the handshakes behind them arrive late in the cycle
  always_comb begin
    event_any = 1'b0;
    increment_any = 1'b0;
    for (int index = 0; index < STAT_COUNTERS; index++) begin
      event_any = event_any | (event_now[index] != 2'd0);
      increment_any = increment_any | (increment[index] != 2'd0);
    end
  end

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (~rst_n | event_any | increment_any),
    .test_enable (test_enable),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    for (int index = 0; index < STAT_COUNTERS; index++) begin
      if (!rst_n) begin
        increment[index] <= 2'd0;
      end else begin
        increment[index] <= event_now[index];
      end
    end
  end

  // counter group gate
  clock_gate u_counters_gate (
    .clk         (clk),
    .enable      (~rst_n | increment_any),
    .test_enable (test_enable),
    .gated_clk   (counters_clk)
  );

  for (genvar index = 0; index < STAT_COUNTERS; index++) begin : g_counter
    logic                   counter_clk;
    logic [STAT_DATA_W-1:0] count_q;

    clock_gate u_gate (
      .clk         (counters_clk),
      .enable      (~rst_n | (increment[index] != 2'd0)),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + STAT_DATA_W'(increment[index]);
      end
    end

    assign counter[index] = count_q;
  end

  // read chain
  assign here = stat_in_valid & ~stat_in_done & (stat_in_hops == '0);

  clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (~rst_n | stat_in_valid | stat_out_valid),
    .test_enable (test_enable),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (!rst_n) begin
      stat_out_valid <= 1'b0;
      stat_out_done <= 1'b0;
    end else begin
      stat_out_valid <= stat_in_valid;
      stat_out_done <= stat_in_done | here;
    end
  end

  always_ff @(posedge chain_clk) begin
    stat_out_counter <= stat_in_counter;
    if (here) begin
      stat_out_hops <= stat_in_hops;
      stat_out_data <= counter[stat_in_counter];
    end else if (stat_in_valid & ~stat_in_done) begin
      stat_out_hops <= stat_in_hops - STAT_HOPS_W'(1);
      stat_out_data <= stat_in_data;
    end else begin
      stat_out_hops <= stat_in_hops;
      stat_out_data <= stat_in_data;
    end
  end

endmodule
