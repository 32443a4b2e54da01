module cas_sequencer
  import cas_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   axil_phase,

  input  logic                   cl0_req_valid,
  output logic                   cl0_req_ready,
  input  logic [ADDR_W-1:0]      cl0_req_addr,
  input  logic [DATA_W-1:0]      cl0_req_compare,
  input  logic [DATA_W-1:0]      cl0_req_swap,
  input  logic [TAG_W-1:0]       cl0_req_tag,
  output logic                   cl0_rsp_valid,
  input  logic                   cl0_rsp_ready,
  output logic [DATA_W-1:0]      cl0_rsp_data,
  output logic [TAG_W-1:0]       cl0_rsp_tag,

  input  logic                   cl1_req_valid,
  output logic                   cl1_req_ready,
  input  logic [ADDR_W-1:0]      cl1_req_addr,
  input  logic [DATA_W-1:0]      cl1_req_compare,
  input  logic [DATA_W-1:0]      cl1_req_swap,
  input  logic [TAG_W-1:0]       cl1_req_tag,
  output logic                   cl1_rsp_valid,
  input  logic                   cl1_rsp_ready,
  output logic [DATA_W-1:0]      cl1_rsp_data,
  output logic [TAG_W-1:0]       cl1_rsp_tag,

  input  logic                   cl2_req_valid,
  output logic                   cl2_req_ready,
  input  logic [ADDR_W-1:0]      cl2_req_addr,
  input  logic [DATA_W-1:0]      cl2_req_compare,
  input  logic [DATA_W-1:0]      cl2_req_swap,
  input  logic [TAG_W-1:0]       cl2_req_tag,
  output logic                   cl2_rsp_valid,
  input  logic                   cl2_rsp_ready,
  output logic [DATA_W-1:0]      cl2_rsp_data,
  output logic [TAG_W-1:0]       cl2_rsp_tag,

  input  logic                   cl3_req_valid,
  output logic                   cl3_req_ready,
  input  logic [ADDR_W-1:0]      cl3_req_addr,
  input  logic [DATA_W-1:0]      cl3_req_compare,
  input  logic [DATA_W-1:0]      cl3_req_swap,
  input  logic [TAG_W-1:0]       cl3_req_tag,
  output logic                   cl3_rsp_valid,
  input  logic                   cl3_rsp_ready,
  output logic [DATA_W-1:0]      cl3_rsp_data,
  output logic [TAG_W-1:0]       cl3_rsp_tag,

  output logic                   bank0_req_valid,
  output logic [ADDR_W-1:0]      bank0_req_addr,
  output logic [DATA_W-1:0]      bank0_req_compare,
  output logic [DATA_W-1:0]      bank0_req_swap,
  output logic [ID_W-1:0]        bank0_req_id,
  input  logic                   bank0_credit,
  input  logic                   bank0_rsp_valid,
  input  logic [ID_W-1:0]        bank0_rsp_id,
  input  logic [DATA_W-1:0]      bank0_rsp_data,
  input  logic                   bank0_rsp_nack,

  output logic                   bank1_req_valid,
  output logic [ADDR_W-1:0]      bank1_req_addr,
  output logic [DATA_W-1:0]      bank1_req_compare,
  output logic [DATA_W-1:0]      bank1_req_swap,
  output logic [ID_W-1:0]        bank1_req_id,
  input  logic                   bank1_credit,
  input  logic                   bank1_rsp_valid,
  input  logic [ID_W-1:0]        bank1_rsp_id,
  input  logic [DATA_W-1:0]      bank1_rsp_data,
  input  logic                   bank1_rsp_nack,

  output logic                   bank2_req_valid,
  output logic [ADDR_W-1:0]      bank2_req_addr,
  output logic [DATA_W-1:0]      bank2_req_compare,
  output logic [DATA_W-1:0]      bank2_req_swap,
  output logic [ID_W-1:0]        bank2_req_id,
  input  logic                   bank2_credit,
  input  logic                   bank2_rsp_valid,
  input  logic [ID_W-1:0]        bank2_rsp_id,
  input  logic [DATA_W-1:0]      bank2_rsp_data,
  input  logic                   bank2_rsp_nack,

  output logic                   bank3_req_valid,
  output logic [ADDR_W-1:0]      bank3_req_addr,
  output logic [DATA_W-1:0]      bank3_req_compare,
  output logic [DATA_W-1:0]      bank3_req_swap,
  output logic [ID_W-1:0]        bank3_req_id,
  input  logic                   bank3_credit,
  input  logic                   bank3_rsp_valid,
  input  logic [ID_W-1:0]        bank3_rsp_id,
  input  logic [DATA_W-1:0]      bank3_rsp_data,
  input  logic                   bank3_rsp_nack,

  output logic                   bank4_req_valid,
  output logic [ADDR_W-1:0]      bank4_req_addr,
  output logic [DATA_W-1:0]      bank4_req_compare,
  output logic [DATA_W-1:0]      bank4_req_swap,
  output logic [ID_W-1:0]        bank4_req_id,
  input  logic                   bank4_credit,
  input  logic                   bank4_rsp_valid,
  input  logic [ID_W-1:0]        bank4_rsp_id,
  input  logic [DATA_W-1:0]      bank4_rsp_data,
  input  logic                   bank4_rsp_nack,

  output logic                   bank5_req_valid,
  output logic [ADDR_W-1:0]      bank5_req_addr,
  output logic [DATA_W-1:0]      bank5_req_compare,
  output logic [DATA_W-1:0]      bank5_req_swap,
  output logic [ID_W-1:0]        bank5_req_id,
  input  logic                   bank5_credit,
  input  logic                   bank5_rsp_valid,
  input  logic [ID_W-1:0]        bank5_rsp_id,
  input  logic [DATA_W-1:0]      bank5_rsp_data,
  input  logic                   bank5_rsp_nack,

  output logic                   bank6_req_valid,
  output logic [ADDR_W-1:0]      bank6_req_addr,
  output logic [DATA_W-1:0]      bank6_req_compare,
  output logic [DATA_W-1:0]      bank6_req_swap,
  output logic [ID_W-1:0]        bank6_req_id,
  input  logic                   bank6_credit,
  input  logic                   bank6_rsp_valid,
  input  logic [ID_W-1:0]        bank6_rsp_id,
  input  logic [DATA_W-1:0]      bank6_rsp_data,
  input  logic                   bank6_rsp_nack,

  output logic                   bank7_req_valid,
  output logic [ADDR_W-1:0]      bank7_req_addr,
  output logic [DATA_W-1:0]      bank7_req_compare,
  output logic [DATA_W-1:0]      bank7_req_swap,
  output logic [ID_W-1:0]        bank7_req_id,
  input  logic                   bank7_credit,
  input  logic                   bank7_rsp_valid,
  input  logic [ID_W-1:0]        bank7_rsp_id,
  input  logic [DATA_W-1:0]      bank7_rsp_data,
  input  logic                   bank7_rsp_nack,

  input  logic                   axil_rst_n,
  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  input  logic [11:0]            axil_awaddr,
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  input  logic [31:0]            axil_wdata,
  input  logic [3:0]             axil_wstrb,
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  output logic [1:0]             axil_bresp,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  input  logic [11:0]            axil_araddr,
  output logic                   axil_rvalid,
  input  logic                   axil_rready,
  output logic [31:0]            axil_rdata,
  output logic [1:0]             axil_rresp,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TOP_SCAN_BASE = NUM_SLICES * SLICE_SCAN_CHAINS;

  logic                                 axil_clk;
  logic                                 core_pin_rst_n;
  logic                                 slice_rst_n;
  logic                                 band_rst_n;
  logic                                 core_in_reset;
  logic                                 axil_band_rst_n;
  logic                                 ctrl_enable;
  logic [CFG_BACKOFF_W-1:0]             backoff;
  logic [CFG_AGE_W-1:0]                 age_limit;
  logic                                 port_enable;
  logic [CFG_BACKOFF_W-1:0]             cfg_backoff;
  logic [CFG_AGE_W-1:0]                 cfg_age_limit;
  logic                                 stat_busy;
  logic [STAT_HOPS_W-1:0]               stat_slice;
  logic [STAT_SEL_W-1:0]                stat_counter;
  logic                                 reply_valid;
  logic [STAT_DATA_W-1:0]               reply_data;
  logic [NUM_SLICES:0]                  stat_valid;
  logic [NUM_SLICES:0]                  stat_done;
  logic [NUM_SLICES:0][STAT_HOPS_W-1:0] stat_hops;
  logic [NUM_SLICES:0][STAT_SEL_W-1:0]  stat_counter_sel;
  logic [NUM_SLICES:0][STAT_DATA_W-1:0] stat_data;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0] port_want;
  logic [NUM_PORTS-1:0][LANE_W-1:0]     port_lane;
  logic [NUM_PORTS-1:0]                 port_pop;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0] slice_want;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0] slice_grant;
  logic [NUM_SLICES-1:0]                req0_valid;
  logic [NUM_SLICES-1:0]                req0_ready;
  logic [NUM_SLICES-1:0][ADDR_W-1:0]    req0_addr;
  logic [NUM_SLICES-1:0][DATA_W-1:0]    req0_compare;
  logic [NUM_SLICES-1:0][DATA_W-1:0]    req0_swap;
  logic [NUM_SLICES-1:0][TAG_W-1:0]     req0_tag;
  logic [NUM_SLICES-1:0][PORT_W-1:0]    req0_port;
  logic [NUM_SLICES-1:0]                req1_valid;
  logic [NUM_SLICES-1:0]                req1_ready;
  logic [NUM_SLICES-1:0][ADDR_W-1:0]    req1_addr;
  logic [NUM_SLICES-1:0][DATA_W-1:0]    req1_compare;
  logic [NUM_SLICES-1:0][DATA_W-1:0]    req1_swap;
  logic [NUM_SLICES-1:0][TAG_W-1:0]     req1_tag;
  logic [NUM_SLICES-1:0][PORT_W-1:0]    req1_port;
  logic [NUM_SLICES-1:0]                rsp_valid;
  logic [NUM_SLICES-1:0][PORT_W-1:0]    rsp_port;
  logic [NUM_SLICES-1:0][DATA_W-1:0]    rsp_data;
  logic [NUM_SLICES-1:0][TAG_W-1:0]     rsp_tag;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0] return_grant;
  logic [NUM_SLICES-1:0]                bank_req_valid;

  // clocks and resets
  axil_clock u_axil_clock (
    .core_clk   (core_clk),
    .axil_phase (axil_phase),
    .scan_en    (scan_en),
    .axil_clk   (axil_clk)
  );

  reset_pipe u_reset_pipe (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .axil_clk        (axil_clk),
    .axil_rst_n      (axil_rst_n),
    .core_pin_rst_n  (core_pin_rst_n),
    .slice_rst_n     (slice_rst_n),
    .band_rst_n      (band_rst_n),
    .core_in_reset   (core_in_reset),
    .axil_band_rst_n (axil_band_rst_n)
  );

  // register port
  axil_regs u_axil_regs (
    .axil_clk      (axil_clk),
    .pin_rst_n     (axil_rst_n),
    .rst_n         (axil_band_rst_n),
    .scan_en       (scan_en),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .ctrl_enable   (ctrl_enable),
    .backoff       (backoff),
    .age_limit     (age_limit),
    .core_in_reset (core_in_reset),
    .stat_busy     (stat_busy),
    .stat_slice    (stat_slice),
    .stat_counter  (stat_counter),
    .reply_valid   (reply_valid),
    .reply_data    (reply_data)
  );

  register_bridge u_register_bridge (
    .core_clk         (core_clk),
    .rst_n            (band_rst_n),
    .scan_en          (scan_en),
    .core_in_reset    (core_in_reset),
    .ctrl_enable      (ctrl_enable),
    .backoff          (backoff),
    .age_limit        (age_limit),
    .port_enable      (port_enable),
    .cfg_backoff      (cfg_backoff),
    .cfg_age_limit    (cfg_age_limit),
    .stat_busy        (stat_busy),
    .stat_slice       (stat_slice),
    .stat_counter     (stat_counter),
    .reply_valid      (reply_valid),
    .reply_data       (reply_data),
    .stat_out_valid   (stat_valid[0]),
    .stat_out_done    (stat_done[0]),
    .stat_out_hops    (stat_hops[0]),
    .stat_out_counter (stat_counter_sel[0]),
    .stat_out_data    (stat_data[0]),
    .stat_in_valid    (stat_valid[NUM_SLICES]),
    .stat_in_done     (stat_done[NUM_SLICES]),
    .stat_in_data     (stat_data[NUM_SLICES])
  );

  // cluster ports
  port_ingress u_port_ingress0 (
    .core_clk    (core_clk),
    .pin_rst_n   (core_rst_n),
    .rst_n       (band_rst_n),
    .scan_en     (scan_en),
    .enable      (port_enable),
    .req_valid   (cl0_req_valid),
    .req_ready   (cl0_req_ready),
    .req_addr    (cl0_req_addr),
    .req_compare (cl0_req_compare),
    .req_swap    (cl0_req_swap),
    .req_tag     (cl0_req_tag),
    .head_want   (port_want[0]),
    .head_lane   (port_lane[0]),
    .head_pop    (port_pop[0])
  );

  port_ingress u_port_ingress1 (
    .core_clk    (core_clk),
    .pin_rst_n   (core_rst_n),
    .rst_n       (band_rst_n),
    .scan_en     (scan_en),
    .enable      (port_enable),
    .req_valid   (cl1_req_valid),
    .req_ready   (cl1_req_ready),
    .req_addr    (cl1_req_addr),
    .req_compare (cl1_req_compare),
    .req_swap    (cl1_req_swap),
    .req_tag     (cl1_req_tag),
    .head_want   (port_want[1]),
    .head_lane   (port_lane[1]),
    .head_pop    (port_pop[1])
  );

  port_ingress u_port_ingress2 (
    .core_clk    (core_clk),
    .pin_rst_n   (core_rst_n),
    .rst_n       (band_rst_n),
    .scan_en     (scan_en),
    .enable      (port_enable),
    .req_valid   (cl2_req_valid),
    .req_ready   (cl2_req_ready),
    .req_addr    (cl2_req_addr),
    .req_compare (cl2_req_compare),
    .req_swap    (cl2_req_swap),
    .req_tag     (cl2_req_tag),
    .head_want   (port_want[2]),
    .head_lane   (port_lane[2]),
    .head_pop    (port_pop[2])
  );

  port_ingress u_port_ingress3 (
    .core_clk    (core_clk),
    .pin_rst_n   (core_rst_n),
    .rst_n       (band_rst_n),
    .scan_en     (scan_en),
    .enable      (port_enable),
    .req_valid   (cl3_req_valid),
    .req_ready   (cl3_req_ready),
    .req_addr    (cl3_req_addr),
    .req_compare (cl3_req_compare),
    .req_swap    (cl3_req_swap),
    .req_tag     (cl3_req_tag),
    .head_want   (port_want[3]),
    .head_lane   (port_lane[3]),
    .head_pop    (port_pop[3])
  );

  // request crossbar, one per slice
  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        slice_want[slice][port] = port_want[port][slice];
      end
    end
  end

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      port_pop[port] = 1'b0;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        port_pop[port] = port_pop[port] | slice_grant[slice][port];
      end
    end
  end

  request_xbar u_request_xbar0 (
    .core_clk     (core_clk),
    .rst_n        (band_rst_n),
    .want         (slice_want[0]),
    .port_lane    (port_lane),
    .grant        (slice_grant[0]),
    .req0_valid   (req0_valid[0]),
    .req0_ready   (req0_ready[0]),
    .req0_addr    (req0_addr[0]),
    .req0_compare (req0_compare[0]),
    .req0_swap    (req0_swap[0]),
    .req0_tag     (req0_tag[0]),
    .req0_port    (req0_port[0]),
    .req1_valid   (req1_valid[0]),
    .req1_ready   (req1_ready[0]),
    .req1_addr    (req1_addr[0]),
    .req1_compare (req1_compare[0]),
    .req1_swap    (req1_swap[0]),
    .req1_tag     (req1_tag[0]),
    .req1_port    (req1_port[0])
  );

  request_xbar u_request_xbar1 (
    .core_clk     (core_clk),
    .rst_n        (band_rst_n),
    .want         (slice_want[1]),
    .port_lane    (port_lane),
    .grant        (slice_grant[1]),
    .req0_valid   (req0_valid[1]),
    .req0_ready   (req0_ready[1]),
    .req0_addr    (req0_addr[1]),
    .req0_compare (req0_compare[1]),
    .req0_swap    (req0_swap[1]),
    .req0_tag     (req0_tag[1]),
    .req0_port    (req0_port[1]),
    .req1_valid   (req1_valid[1]),
    .req1_ready   (req1_ready[1]),
    .req1_addr    (req1_addr[1]),
    .req1_compare (req1_compare[1]),
    .req1_swap    (req1_swap[1]),
    .req1_tag     (req1_tag[1]),
    .req1_port    (req1_port[1])
  );

  request_xbar u_request_xbar2 (
    .core_clk     (core_clk),
    .rst_n        (band_rst_n),
    .want         (slice_want[2]),
    .port_lane    (port_lane),
    .grant        (slice_grant[2]),
    .req0_valid   (req0_valid[2]),
    .req0_ready   (req0_ready[2]),
    .req0_addr    (req0_addr[2]),
    .req0_compare (req0_compare[2]),
    .req0_swap    (req0_swap[2]),
    .req0_tag     (req0_tag[2]),
    .req0_port    (req0_port[2]),
    .req1_valid   (req1_valid[2]),
    .req1_ready   (req1_ready[2]),
    .req1_addr    (req1_addr[2]),
    .req1_compare (req1_compare[2]),
    .req1_swap    (req1_swap[2]),
    .req1_tag     (req1_tag[2]),
    .req1_port    (req1_port[2])
  );

  request_xbar u_request_xbar3 (
    .core_clk     (core_clk),
    .rst_n        (band_rst_n),
    .want         (slice_want[3]),
    .port_lane    (port_lane),
    .grant        (slice_grant[3]),
    .req0_valid   (req0_valid[3]),
    .req0_ready   (req0_ready[3]),
    .req0_addr    (req0_addr[3]),
    .req0_compare (req0_compare[3]),
    .req0_swap    (req0_swap[3]),
    .req0_tag     (req0_tag[3]),
    .req0_port    (req0_port[3]),
    .req1_valid   (req1_valid[3]),
    .req1_ready   (req1_ready[3]),
    .req1_addr    (req1_addr[3]),
    .req1_compare (req1_compare[3]),
    .req1_swap    (req1_swap[3]),
    .req1_tag     (req1_tag[3]),
    .req1_port    (req1_port[3])
  );

  request_xbar u_request_xbar4 (
    .core_clk     (core_clk),
    .rst_n        (band_rst_n),
    .want         (slice_want[4]),
    .port_lane    (port_lane),
    .grant        (slice_grant[4]),
    .req0_valid   (req0_valid[4]),
    .req0_ready   (req0_ready[4]),
    .req0_addr    (req0_addr[4]),
    .req0_compare (req0_compare[4]),
    .req0_swap    (req0_swap[4]),
    .req0_tag     (req0_tag[4]),
    .req0_port    (req0_port[4]),
    .req1_valid   (req1_valid[4]),
    .req1_ready   (req1_ready[4]),
    .req1_addr    (req1_addr[4]),
    .req1_compare (req1_compare[4]),
    .req1_swap    (req1_swap[4]),
    .req1_tag     (req1_tag[4]),
    .req1_port    (req1_port[4])
  );

  request_xbar u_request_xbar5 (
    .core_clk     (core_clk),
    .rst_n        (band_rst_n),
    .want         (slice_want[5]),
    .port_lane    (port_lane),
    .grant        (slice_grant[5]),
    .req0_valid   (req0_valid[5]),
    .req0_ready   (req0_ready[5]),
    .req0_addr    (req0_addr[5]),
    .req0_compare (req0_compare[5]),
    .req0_swap    (req0_swap[5]),
    .req0_tag     (req0_tag[5]),
    .req0_port    (req0_port[5]),
    .req1_valid   (req1_valid[5]),
    .req1_ready   (req1_ready[5]),
    .req1_addr    (req1_addr[5]),
    .req1_compare (req1_compare[5]),
    .req1_swap    (req1_swap[5]),
    .req1_tag     (req1_tag[5]),
    .req1_port    (req1_port[5])
  );

  request_xbar u_request_xbar6 (
    .core_clk     (core_clk),
    .rst_n        (band_rst_n),
    .want         (slice_want[6]),
    .port_lane    (port_lane),
    .grant        (slice_grant[6]),
    .req0_valid   (req0_valid[6]),
    .req0_ready   (req0_ready[6]),
    .req0_addr    (req0_addr[6]),
    .req0_compare (req0_compare[6]),
    .req0_swap    (req0_swap[6]),
    .req0_tag     (req0_tag[6]),
    .req0_port    (req0_port[6]),
    .req1_valid   (req1_valid[6]),
    .req1_ready   (req1_ready[6]),
    .req1_addr    (req1_addr[6]),
    .req1_compare (req1_compare[6]),
    .req1_swap    (req1_swap[6]),
    .req1_tag     (req1_tag[6]),
    .req1_port    (req1_port[6])
  );

  request_xbar u_request_xbar7 (
    .core_clk     (core_clk),
    .rst_n        (band_rst_n),
    .want         (slice_want[7]),
    .port_lane    (port_lane),
    .grant        (slice_grant[7]),
    .req0_valid   (req0_valid[7]),
    .req0_ready   (req0_ready[7]),
    .req0_addr    (req0_addr[7]),
    .req0_compare (req0_compare[7]),
    .req0_swap    (req0_swap[7]),
    .req0_tag     (req0_tag[7]),
    .req0_port    (req0_port[7]),
    .req1_valid   (req1_valid[7]),
    .req1_ready   (req1_ready[7]),
    .req1_addr    (req1_addr[7]),
    .req1_compare (req1_compare[7]),
    .req1_swap    (req1_swap[7]),
    .req1_tag     (req1_tag[7]),
    .req1_port    (req1_port[7])
  );

  // return crossbar, one per cluster port
  return_xbar #(
    .PORT(0)
  ) u_return_xbar0 (
    .core_clk    (core_clk),
    .pin_rst_n   (core_rst_n),
    .rst_n       (band_rst_n),
    .scan_en     (scan_en),
    .slice_valid (rsp_valid),
    .slice_port  (rsp_port),
    .slice_data  (rsp_data),
    .slice_tag   (rsp_tag),
    .grant       (return_grant[0]),
    .rsp_valid   (cl0_rsp_valid),
    .rsp_ready   (cl0_rsp_ready),
    .rsp_data    (cl0_rsp_data),
    .rsp_tag     (cl0_rsp_tag)
  );

  return_xbar #(
    .PORT(1)
  ) u_return_xbar1 (
    .core_clk    (core_clk),
    .pin_rst_n   (core_rst_n),
    .rst_n       (band_rst_n),
    .scan_en     (scan_en),
    .slice_valid (rsp_valid),
    .slice_port  (rsp_port),
    .slice_data  (rsp_data),
    .slice_tag   (rsp_tag),
    .grant       (return_grant[1]),
    .rsp_valid   (cl1_rsp_valid),
    .rsp_ready   (cl1_rsp_ready),
    .rsp_data    (cl1_rsp_data),
    .rsp_tag     (cl1_rsp_tag)
  );

  return_xbar #(
    .PORT(2)
  ) u_return_xbar2 (
    .core_clk    (core_clk),
    .pin_rst_n   (core_rst_n),
    .rst_n       (band_rst_n),
    .scan_en     (scan_en),
    .slice_valid (rsp_valid),
    .slice_port  (rsp_port),
    .slice_data  (rsp_data),
    .slice_tag   (rsp_tag),
    .grant       (return_grant[2]),
    .rsp_valid   (cl2_rsp_valid),
    .rsp_ready   (cl2_rsp_ready),
    .rsp_data    (cl2_rsp_data),
    .rsp_tag     (cl2_rsp_tag)
  );

  return_xbar #(
    .PORT(3)
  ) u_return_xbar3 (
    .core_clk    (core_clk),
    .pin_rst_n   (core_rst_n),
    .rst_n       (band_rst_n),
    .scan_en     (scan_en),
    .slice_valid (rsp_valid),
    .slice_port  (rsp_port),
    .slice_data  (rsp_data),
    .slice_tag   (rsp_tag),
    .grant       (return_grant[3]),
    .rsp_valid   (cl3_rsp_valid),
    .rsp_ready   (cl3_rsp_ready),
    .rsp_data    (cl3_rsp_data),
    .rsp_tag     (cl3_rsp_tag)
  );

  // slices, bank N on slice N
  cas_slice u_slice0 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .req0_valid       (req0_valid[0]),
    .req0_ready       (req0_ready[0]),
    .req0_addr        (req0_addr[0]),
    .req0_compare     (req0_compare[0]),
    .req0_swap        (req0_swap[0]),
    .req0_tag         (req0_tag[0]),
    .req0_port        (req0_port[0]),
    .req1_valid       (req1_valid[0]),
    .req1_ready       (req1_ready[0]),
    .req1_addr        (req1_addr[0]),
    .req1_compare     (req1_compare[0]),
    .req1_swap        (req1_swap[0]),
    .req1_tag         (req1_tag[0]),
    .req1_port        (req1_port[0]),
    .rsp_valid        (rsp_valid[0]),
    .rsp_ready        ({return_grant[3][0], return_grant[2][0], return_grant[1][0], return_grant[0][0]}),
    .rsp_data         (rsp_data[0]),
    .rsp_tag          (rsp_tag[0]),
    .rsp_port         (rsp_port[0]),
    .cfg_backoff      (cfg_backoff),
    .cfg_age_limit    (cfg_age_limit),
    .stat_in_valid    (stat_valid[0]),
    .stat_in_done     (stat_done[0]),
    .stat_in_hops     (stat_hops[0]),
    .stat_in_counter  (stat_counter_sel[0]),
    .stat_in_data     (stat_data[0]),
    .stat_out_valid   (stat_valid[1]),
    .stat_out_done    (stat_done[1]),
    .stat_out_hops    (stat_hops[1]),
    .stat_out_counter (stat_counter_sel[1]),
    .stat_out_data    (stat_data[1]),
    .bank_req_valid   (bank_req_valid[0]),
    .bank_req_addr    (bank0_req_addr),
    .bank_req_compare (bank0_req_compare),
    .bank_req_swap    (bank0_req_swap),
    .bank_req_id      (bank0_req_id),
    .bank_credit      (bank0_credit),
    .bank_rsp_valid   (bank0_rsp_valid),
    .bank_rsp_id      (bank0_rsp_id),
    .bank_rsp_data    (bank0_rsp_data),
    .bank_rsp_nack    (bank0_rsp_nack)
  );

  cas_slice u_slice1 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .req0_valid       (req0_valid[1]),
    .req0_ready       (req0_ready[1]),
    .req0_addr        (req0_addr[1]),
    .req0_compare     (req0_compare[1]),
    .req0_swap        (req0_swap[1]),
    .req0_tag         (req0_tag[1]),
    .req0_port        (req0_port[1]),
    .req1_valid       (req1_valid[1]),
    .req1_ready       (req1_ready[1]),
    .req1_addr        (req1_addr[1]),
    .req1_compare     (req1_compare[1]),
    .req1_swap        (req1_swap[1]),
    .req1_tag         (req1_tag[1]),
    .req1_port        (req1_port[1]),
    .rsp_valid        (rsp_valid[1]),
    .rsp_ready        ({return_grant[3][1], return_grant[2][1], return_grant[1][1], return_grant[0][1]}),
    .rsp_data         (rsp_data[1]),
    .rsp_tag          (rsp_tag[1]),
    .rsp_port         (rsp_port[1]),
    .cfg_backoff      (cfg_backoff),
    .cfg_age_limit    (cfg_age_limit),
    .stat_in_valid    (stat_valid[1]),
    .stat_in_done     (stat_done[1]),
    .stat_in_hops     (stat_hops[1]),
    .stat_in_counter  (stat_counter_sel[1]),
    .stat_in_data     (stat_data[1]),
    .stat_out_valid   (stat_valid[2]),
    .stat_out_done    (stat_done[2]),
    .stat_out_hops    (stat_hops[2]),
    .stat_out_counter (stat_counter_sel[2]),
    .stat_out_data    (stat_data[2]),
    .bank_req_valid   (bank_req_valid[1]),
    .bank_req_addr    (bank1_req_addr),
    .bank_req_compare (bank1_req_compare),
    .bank_req_swap    (bank1_req_swap),
    .bank_req_id      (bank1_req_id),
    .bank_credit      (bank1_credit),
    .bank_rsp_valid   (bank1_rsp_valid),
    .bank_rsp_id      (bank1_rsp_id),
    .bank_rsp_data    (bank1_rsp_data),
    .bank_rsp_nack    (bank1_rsp_nack)
  );

  cas_slice u_slice2 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .req0_valid       (req0_valid[2]),
    .req0_ready       (req0_ready[2]),
    .req0_addr        (req0_addr[2]),
    .req0_compare     (req0_compare[2]),
    .req0_swap        (req0_swap[2]),
    .req0_tag         (req0_tag[2]),
    .req0_port        (req0_port[2]),
    .req1_valid       (req1_valid[2]),
    .req1_ready       (req1_ready[2]),
    .req1_addr        (req1_addr[2]),
    .req1_compare     (req1_compare[2]),
    .req1_swap        (req1_swap[2]),
    .req1_tag         (req1_tag[2]),
    .req1_port        (req1_port[2]),
    .rsp_valid        (rsp_valid[2]),
    .rsp_ready        ({return_grant[3][2], return_grant[2][2], return_grant[1][2], return_grant[0][2]}),
    .rsp_data         (rsp_data[2]),
    .rsp_tag          (rsp_tag[2]),
    .rsp_port         (rsp_port[2]),
    .cfg_backoff      (cfg_backoff),
    .cfg_age_limit    (cfg_age_limit),
    .stat_in_valid    (stat_valid[2]),
    .stat_in_done     (stat_done[2]),
    .stat_in_hops     (stat_hops[2]),
    .stat_in_counter  (stat_counter_sel[2]),
    .stat_in_data     (stat_data[2]),
    .stat_out_valid   (stat_valid[3]),
    .stat_out_done    (stat_done[3]),
    .stat_out_hops    (stat_hops[3]),
    .stat_out_counter (stat_counter_sel[3]),
    .stat_out_data    (stat_data[3]),
    .bank_req_valid   (bank_req_valid[2]),
    .bank_req_addr    (bank2_req_addr),
    .bank_req_compare (bank2_req_compare),
    .bank_req_swap    (bank2_req_swap),
    .bank_req_id      (bank2_req_id),
    .bank_credit      (bank2_credit),
    .bank_rsp_valid   (bank2_rsp_valid),
    .bank_rsp_id      (bank2_rsp_id),
    .bank_rsp_data    (bank2_rsp_data),
    .bank_rsp_nack    (bank2_rsp_nack)
  );

  cas_slice u_slice3 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .req0_valid       (req0_valid[3]),
    .req0_ready       (req0_ready[3]),
    .req0_addr        (req0_addr[3]),
    .req0_compare     (req0_compare[3]),
    .req0_swap        (req0_swap[3]),
    .req0_tag         (req0_tag[3]),
    .req0_port        (req0_port[3]),
    .req1_valid       (req1_valid[3]),
    .req1_ready       (req1_ready[3]),
    .req1_addr        (req1_addr[3]),
    .req1_compare     (req1_compare[3]),
    .req1_swap        (req1_swap[3]),
    .req1_tag         (req1_tag[3]),
    .req1_port        (req1_port[3]),
    .rsp_valid        (rsp_valid[3]),
    .rsp_ready        ({return_grant[3][3], return_grant[2][3], return_grant[1][3], return_grant[0][3]}),
    .rsp_data         (rsp_data[3]),
    .rsp_tag          (rsp_tag[3]),
    .rsp_port         (rsp_port[3]),
    .cfg_backoff      (cfg_backoff),
    .cfg_age_limit    (cfg_age_limit),
    .stat_in_valid    (stat_valid[3]),
    .stat_in_done     (stat_done[3]),
    .stat_in_hops     (stat_hops[3]),
    .stat_in_counter  (stat_counter_sel[3]),
    .stat_in_data     (stat_data[3]),
    .stat_out_valid   (stat_valid[4]),
    .stat_out_done    (stat_done[4]),
    .stat_out_hops    (stat_hops[4]),
    .stat_out_counter (stat_counter_sel[4]),
    .stat_out_data    (stat_data[4]),
    .bank_req_valid   (bank_req_valid[3]),
    .bank_req_addr    (bank3_req_addr),
    .bank_req_compare (bank3_req_compare),
    .bank_req_swap    (bank3_req_swap),
    .bank_req_id      (bank3_req_id),
    .bank_credit      (bank3_credit),
    .bank_rsp_valid   (bank3_rsp_valid),
    .bank_rsp_id      (bank3_rsp_id),
    .bank_rsp_data    (bank3_rsp_data),
    .bank_rsp_nack    (bank3_rsp_nack)
  );

  cas_slice u_slice4 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .req0_valid       (req0_valid[4]),
    .req0_ready       (req0_ready[4]),
    .req0_addr        (req0_addr[4]),
    .req0_compare     (req0_compare[4]),
    .req0_swap        (req0_swap[4]),
    .req0_tag         (req0_tag[4]),
    .req0_port        (req0_port[4]),
    .req1_valid       (req1_valid[4]),
    .req1_ready       (req1_ready[4]),
    .req1_addr        (req1_addr[4]),
    .req1_compare     (req1_compare[4]),
    .req1_swap        (req1_swap[4]),
    .req1_tag         (req1_tag[4]),
    .req1_port        (req1_port[4]),
    .rsp_valid        (rsp_valid[4]),
    .rsp_ready        ({return_grant[3][4], return_grant[2][4], return_grant[1][4], return_grant[0][4]}),
    .rsp_data         (rsp_data[4]),
    .rsp_tag          (rsp_tag[4]),
    .rsp_port         (rsp_port[4]),
    .cfg_backoff      (cfg_backoff),
    .cfg_age_limit    (cfg_age_limit),
    .stat_in_valid    (stat_valid[4]),
    .stat_in_done     (stat_done[4]),
    .stat_in_hops     (stat_hops[4]),
    .stat_in_counter  (stat_counter_sel[4]),
    .stat_in_data     (stat_data[4]),
    .stat_out_valid   (stat_valid[5]),
    .stat_out_done    (stat_done[5]),
    .stat_out_hops    (stat_hops[5]),
    .stat_out_counter (stat_counter_sel[5]),
    .stat_out_data    (stat_data[5]),
    .bank_req_valid   (bank_req_valid[4]),
    .bank_req_addr    (bank4_req_addr),
    .bank_req_compare (bank4_req_compare),
    .bank_req_swap    (bank4_req_swap),
    .bank_req_id      (bank4_req_id),
    .bank_credit      (bank4_credit),
    .bank_rsp_valid   (bank4_rsp_valid),
    .bank_rsp_id      (bank4_rsp_id),
    .bank_rsp_data    (bank4_rsp_data),
    .bank_rsp_nack    (bank4_rsp_nack)
  );

  cas_slice u_slice5 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .req0_valid       (req0_valid[5]),
    .req0_ready       (req0_ready[5]),
    .req0_addr        (req0_addr[5]),
    .req0_compare     (req0_compare[5]),
    .req0_swap        (req0_swap[5]),
    .req0_tag         (req0_tag[5]),
    .req0_port        (req0_port[5]),
    .req1_valid       (req1_valid[5]),
    .req1_ready       (req1_ready[5]),
    .req1_addr        (req1_addr[5]),
    .req1_compare     (req1_compare[5]),
    .req1_swap        (req1_swap[5]),
    .req1_tag         (req1_tag[5]),
    .req1_port        (req1_port[5]),
    .rsp_valid        (rsp_valid[5]),
    .rsp_ready        ({return_grant[3][5], return_grant[2][5], return_grant[1][5], return_grant[0][5]}),
    .rsp_data         (rsp_data[5]),
    .rsp_tag          (rsp_tag[5]),
    .rsp_port         (rsp_port[5]),
    .cfg_backoff      (cfg_backoff),
    .cfg_age_limit    (cfg_age_limit),
    .stat_in_valid    (stat_valid[5]),
    .stat_in_done     (stat_done[5]),
    .stat_in_hops     (stat_hops[5]),
    .stat_in_counter  (stat_counter_sel[5]),
    .stat_in_data     (stat_data[5]),
    .stat_out_valid   (stat_valid[6]),
    .stat_out_done    (stat_done[6]),
    .stat_out_hops    (stat_hops[6]),
    .stat_out_counter (stat_counter_sel[6]),
    .stat_out_data    (stat_data[6]),
    .bank_req_valid   (bank_req_valid[5]),
    .bank_req_addr    (bank5_req_addr),
    .bank_req_compare (bank5_req_compare),
    .bank_req_swap    (bank5_req_swap),
    .bank_req_id      (bank5_req_id),
    .bank_credit      (bank5_credit),
    .bank_rsp_valid   (bank5_rsp_valid),
    .bank_rsp_id      (bank5_rsp_id),
    .bank_rsp_data    (bank5_rsp_data),
    .bank_rsp_nack    (bank5_rsp_nack)
  );

  cas_slice u_slice6 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .req0_valid       (req0_valid[6]),
    .req0_ready       (req0_ready[6]),
    .req0_addr        (req0_addr[6]),
    .req0_compare     (req0_compare[6]),
    .req0_swap        (req0_swap[6]),
    .req0_tag         (req0_tag[6]),
    .req0_port        (req0_port[6]),
    .req1_valid       (req1_valid[6]),
    .req1_ready       (req1_ready[6]),
    .req1_addr        (req1_addr[6]),
    .req1_compare     (req1_compare[6]),
    .req1_swap        (req1_swap[6]),
    .req1_tag         (req1_tag[6]),
    .req1_port        (req1_port[6]),
    .rsp_valid        (rsp_valid[6]),
    .rsp_ready        ({return_grant[3][6], return_grant[2][6], return_grant[1][6], return_grant[0][6]}),
    .rsp_data         (rsp_data[6]),
    .rsp_tag          (rsp_tag[6]),
    .rsp_port         (rsp_port[6]),
    .cfg_backoff      (cfg_backoff),
    .cfg_age_limit    (cfg_age_limit),
    .stat_in_valid    (stat_valid[6]),
    .stat_in_done     (stat_done[6]),
    .stat_in_hops     (stat_hops[6]),
    .stat_in_counter  (stat_counter_sel[6]),
    .stat_in_data     (stat_data[6]),
    .stat_out_valid   (stat_valid[7]),
    .stat_out_done    (stat_done[7]),
    .stat_out_hops    (stat_hops[7]),
    .stat_out_counter (stat_counter_sel[7]),
    .stat_out_data    (stat_data[7]),
    .bank_req_valid   (bank_req_valid[6]),
    .bank_req_addr    (bank6_req_addr),
    .bank_req_compare (bank6_req_compare),
    .bank_req_swap    (bank6_req_swap),
    .bank_req_id      (bank6_req_id),
    .bank_credit      (bank6_credit),
    .bank_rsp_valid   (bank6_rsp_valid),
    .bank_rsp_id      (bank6_rsp_id),
    .bank_rsp_data    (bank6_rsp_data),
    .bank_rsp_nack    (bank6_rsp_nack)
  );

  cas_slice u_slice7 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .req0_valid       (req0_valid[7]),
    .req0_ready       (req0_ready[7]),
    .req0_addr        (req0_addr[7]),
    .req0_compare     (req0_compare[7]),
    .req0_swap        (req0_swap[7]),
    .req0_tag         (req0_tag[7]),
    .req0_port        (req0_port[7]),
    .req1_valid       (req1_valid[7]),
    .req1_ready       (req1_ready[7]),
    .req1_addr        (req1_addr[7]),
    .req1_compare     (req1_compare[7]),
    .req1_swap        (req1_swap[7]),
    .req1_tag         (req1_tag[7]),
    .req1_port        (req1_port[7]),
    .rsp_valid        (rsp_valid[7]),
    .rsp_ready        ({return_grant[3][7], return_grant[2][7], return_grant[1][7], return_grant[0][7]}),
    .rsp_data         (rsp_data[7]),
    .rsp_tag          (rsp_tag[7]),
    .rsp_port         (rsp_port[7]),
    .cfg_backoff      (cfg_backoff),
    .cfg_age_limit    (cfg_age_limit),
    .stat_in_valid    (stat_valid[7]),
    .stat_in_done     (stat_done[7]),
    .stat_in_hops     (stat_hops[7]),
    .stat_in_counter  (stat_counter_sel[7]),
    .stat_in_data     (stat_data[7]),
    .stat_out_valid   (stat_valid[8]),
    .stat_out_done    (stat_done[8]),
    .stat_out_hops    (stat_hops[8]),
    .stat_out_counter (stat_counter_sel[8]),
    .stat_out_data    (stat_data[8]),
    .bank_req_valid   (bank_req_valid[7]),
    .bank_req_addr    (bank7_req_addr),
    .bank_req_compare (bank7_req_compare),
    .bank_req_swap    (bank7_req_swap),
    .bank_req_id      (bank7_req_id),
    .bank_credit      (bank7_credit),
    .bank_rsp_valid   (bank7_rsp_valid),
    .bank_rsp_id      (bank7_rsp_id),
    .bank_rsp_data    (bank7_rsp_data),
    .bank_rsp_nack    (bank7_rsp_nack)
  );

  // The slices clear their bank requests only after the reset has passed their own stages, so the pin register masks them from the first reset edge.
  assign bank0_req_valid = bank_req_valid[0] & core_pin_rst_n;
  assign bank1_req_valid = bank_req_valid[1] & core_pin_rst_n;
  assign bank2_req_valid = bank_req_valid[2] & core_pin_rst_n;
  assign bank3_req_valid = bank_req_valid[3] & core_pin_rst_n;
  assign bank4_req_valid = bank_req_valid[4] & core_pin_rst_n;
  assign bank5_req_valid = bank_req_valid[5] & core_pin_rst_n;
  assign bank6_req_valid = bank_req_valid[6] & core_pin_rst_n;
  assign bank7_req_valid = bank_req_valid[7] & core_pin_rst_n;

  // top scan chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:TOP_SCAN_BASE] = '0;

endmodule
