module register_bridge
  import cas_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     core_in_reset,

  input  logic                     ctrl_enable,
  input  logic [CFG_BACKOFF_W-1:0] backoff,
  input  logic [CFG_AGE_W-1:0]     age_limit,
  output logic                     port_enable,
  output logic [CFG_BACKOFF_W-1:0] cfg_backoff,
  output logic [CFG_AGE_W-1:0]     cfg_age_limit,

  input  logic                     stat_busy,
  input  logic [STAT_HOPS_W-1:0]   stat_slice,
  input  logic [STAT_SEL_W-1:0]    stat_counter,
  output logic                     reply_valid,
  output logic [STAT_DATA_W-1:0]   reply_data,

  output logic                     stat_out_valid,
  output logic                     stat_out_done,
  output logic [STAT_HOPS_W-1:0]   stat_out_hops,
  output logic [STAT_SEL_W-1:0]    stat_out_counter,
  output logic [STAT_DATA_W-1:0]   stat_out_data,
  input  logic                     stat_in_valid,
  input  logic                     stat_in_done,
  input  logic [STAT_DATA_W-1:0]   stat_in_data
);

  logic busy_seen;
  logic launch;
  logic capture;
  logic reply_clk;

  // Settings are copied every cycle with no reset, so a core reset alone keeps them.
  always_ff @(posedge core_clk) begin
    port_enable <= ctrl_enable;
    cfg_backoff <= backoff;
    cfg_age_limit <= age_limit;
  end

  // The AXI side holds stat_busy for at least two core cycles, so the request is launched on its rising edge only.
  always_ff @(posedge core_clk) begin
    busy_seen <= stat_busy;
  end

  assign launch = stat_busy & ~busy_seen & ~core_in_reset;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stat_out_valid <= 1'b0;
    end else begin
      stat_out_valid <= launch;
    end
  end

  always_ff @(posedge core_clk) begin
    stat_out_hops <= stat_slice;
    stat_out_counter <= stat_counter;
  end

  assign stat_out_done = 1'b0;
  assign stat_out_data = '0;

  // The reply is held until the AXI side leaves its wait, and one that comes back while nothing waits is dropped.
  assign capture = stat_in_valid & stat_in_done & stat_busy & ~core_in_reset;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= stat_busy & (reply_valid | capture);
    end
  end

  clock_gate u_reply_gate (
    .clk         (core_clk),
    .enable      (capture | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_data <= stat_in_data;
  end

endmodule
