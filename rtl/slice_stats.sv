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
  logic [1:0]             increment [STAT_COUNTERS];
  logic                   here;
  logic                   chain_clk;

  // counter order follows the register map
  assign increment[0] = accept_count;
  assign increment[1] = {1'b0, issue_now};
  assign increment[2] = {1'b0, nack_valid};
  assign increment[3] = {1'b0, rsp_done};
  assign increment[4] = {1'b0, retry_now};
  assign increment[5] = {1'b0, credit_wait};
  assign increment[6] = {1'b0, table_full};
  assign increment[7] = {1'b0, queue_full};

  for (genvar index = 0; index < STAT_COUNTERS; index++) begin : g_counter
    logic                   counter_clk;
    logic [STAT_DATA_W-1:0] count_q;

    clock_gate u_gate (
      .clk         (clk),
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
