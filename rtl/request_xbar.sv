module request_xbar
  import cas_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             rst_n,
  input  logic [NUM_PORTS-1:0]             want,
  input  logic [NUM_PORTS-1:0][LANE_W-1:0] port_lane,
  output logic [NUM_PORTS-1:0]             grant,

  output logic                             req0_valid,
  input  logic                             req0_ready,
  output logic [ADDR_W-1:0]                req0_addr,
  output logic [DATA_W-1:0]                req0_compare,
  output logic [DATA_W-1:0]                req0_swap,
  output logic [TAG_W-1:0]                 req0_tag,
  output logic [PORT_W-1:0]                req0_port,

  output logic                             req1_valid,
  input  logic                             req1_ready,
  output logic [ADDR_W-1:0]                req1_addr,
  output logic [DATA_W-1:0]                req1_compare,
  output logic [DATA_W-1:0]                req1_swap,
  output logic [TAG_W-1:0]                 req1_tag,
  output logic [PORT_W-1:0]                req1_port
);

  request_arbiter u_arbiter (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .want         (want),
    .slice_ready0 (req0_ready),
    .slice_ready1 (req1_ready),
    .first_valid  (req0_valid),
    .first_port   (req0_port),
    .second_valid (req1_valid),
    .second_port  (req1_port),
    .grant        (grant)
  );

  // lane selects above the slice
  assign {req0_tag, req0_swap, req0_compare, req0_addr} = port_lane[req0_port];
  assign {req1_tag, req1_swap, req1_compare, req1_addr} = port_lane[req1_port];

endmodule
