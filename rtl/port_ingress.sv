module port_ingress
  import cas_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  pin_rst_n,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [ADDR_W-1:0]     req_addr,
  input  logic [DATA_W-1:0]     req_compare,
  input  logic [DATA_W-1:0]     req_swap,
  input  logic [TAG_W-1:0]      req_tag,

  output logic [NUM_SLICES-1:0] head_want,
  output logic [LANE_W-1:0]     head_lane,
  input  logic                  head_pop
);

  logic [LANE_W-1:0]     in_lane;
  logic [NUM_SLICES-1:0] in_want;
  logic                  push;
  logic                  head_valid;
  logic                  head_next;
  logic                  head_load;
  logic                  head_clk;
  logic [LANE_W-1:0]     spare_lane;
  logic [NUM_SLICES-1:0] spare_want;
  logic                  spare_valid;
  logic                  spare_next;
  logic                  spare_load;
  logic                  spare_clk;

  // lane capture and owner bank
  assign in_lane = {req_tag, req_swap, req_compare, req_addr};
  assign in_want = NUM_SLICES'(1) << req_addr[BANK_SEL_LSB +: BANK_SEL_W];

  // A transfer at the edge that first samples the reset pin low is dropped, as the cluster drops it too.
  assign push = req_valid & req_ready & pin_rst_n;

  // two-entry queue, the head always in the same register
  assign head_load = (~head_valid | head_pop) & (spare_valid | push);
  assign spare_load = push & head_valid & ~head_pop;
  assign head_next = (head_valid & ~head_pop) | spare_valid | push;
  assign spare_next = ~head_pop & (spare_valid | (push & head_valid));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_want <= '0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_next;
      spare_valid <= spare_next;
      if (head_load) begin
        head_want <= spare_valid ? spare_want : in_want;
      end else if (head_pop) begin
        head_want <= '0;
      end
    end
  end

  // Ready is registered, so it is held low whenever the spare entry will be full after this edge.
  always_ff @(posedge core_clk) begin
    req_ready <= pin_rst_n & rst_n & enable & ~spare_next;
  end

  // lane registers
  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_lane <= spare_valid ? spare_lane : in_lane;
  end

  clock_gate u_spare_gate (
    .clk         (core_clk),
    .enable      (spare_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_lane <= in_lane;
    spare_want <= in_want;
  end

endmodule
