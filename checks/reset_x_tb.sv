`timescale 1ns / 1ps

module reset_x_tb;
  import cas_pkg::*;

  localparam int RESET_EDGES = 40;
  localparam int SETTLE_EDGES = 20;
  localparam int CHECK_EDGES = 200;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic axil_phase = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

`define CLUSTER(n) \
  logic              cl``n``_req_valid = 1'b0; \
  wire               cl``n``_req_ready; \
  logic [ADDR_W-1:0] cl``n``_req_addr = '0; \
  logic [DATA_W-1:0] cl``n``_req_compare = '0; \
  logic [DATA_W-1:0] cl``n``_req_swap = '0; \
  logic [TAG_W-1:0]  cl``n``_req_tag = '0; \
  wire               cl``n``_rsp_valid; \
  logic              cl``n``_rsp_ready = 1'b1; \
  wire  [DATA_W-1:0] cl``n``_rsp_data; \
  wire  [TAG_W-1:0]  cl``n``_rsp_tag;

`define BANK(n) \
  wire               bank``n``_req_valid; \
  wire  [ADDR_W-1:0] bank``n``_req_addr; \
  wire  [DATA_W-1:0] bank``n``_req_compare; \
  wire  [DATA_W-1:0] bank``n``_req_swap; \
  wire  [ID_W-1:0]   bank``n``_req_id; \
  logic              bank``n``_credit = 1'b0; \
  logic              bank``n``_rsp_valid = 1'b0; \
  logic [ID_W-1:0]   bank``n``_rsp_id = '0; \
  logic [DATA_W-1:0] bank``n``_rsp_data = '0; \
  logic              bank``n``_rsp_nack = 1'b0;

  `CLUSTER(0)
  `CLUSTER(1)
  `CLUSTER(2)
  `CLUSTER(3)
  `BANK(0)
  `BANK(1)
  `BANK(2)
  `BANK(3)
  `BANK(4)
  `BANK(5)
  `BANK(6)
  `BANK(7)

  logic        axil_awvalid = 1'b0;
  wire         axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  wire         axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  wire         axil_bvalid;
  logic        axil_bready = 1'b1;
  wire  [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  wire         axil_arready;
  logic [11:0] axil_araddr = '0;
  wire         axil_rvalid;
  logic        axil_rready = 1'b1;
  wire  [31:0] axil_rdata;
  wire  [1:0]  axil_rresp;

  cas_sequencer dut (.*);

  always #0.625 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    axil_phase <= ~axil_phase;
  end

  // control outputs of the top and of the slices' interfaces
  string names [$];
  logic  values [$];

  task automatic sample(input string name, input logic [31:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      names.push_back(width == 1 ? name : $sformatf("%s[%0d]", name, bit_index));
      values.push_back(value[bit_index]);
    end
  endtask

`define CLUSTER_SAMPLE(n) \
  sample($sformatf("cl%0d_req_ready", n), cl``n``_req_ready, 1); \
  sample($sformatf("cl%0d_rsp_valid", n), cl``n``_rsp_valid, 1);

`define SLICE_SAMPLE(n) \
  sample($sformatf("bank%0d_req_valid", n), bank``n``_req_valid, 1); \
  sample($sformatf("u_slice%0d.req0_ready", n), dut.u_slice``n``.req0_ready, 1); \
  sample($sformatf("u_slice%0d.req1_ready", n), dut.u_slice``n``.req1_ready, 1); \
  sample($sformatf("u_slice%0d.rsp_valid", n), dut.u_slice``n``.rsp_valid, 1); \
  sample($sformatf("u_slice%0d.bank_req_valid", n), dut.u_slice``n``.bank_req_valid, 1); \
  sample($sformatf("u_slice%0d.stat_out_valid", n), dut.u_slice``n``.stat_out_valid, 1); \
  sample($sformatf("u_slice%0d.stat_out_done", n), dut.u_slice``n``.stat_out_done, 1); \
  sample($sformatf("u_slice%0d.u_bank.credit_ok", n), dut.u_slice``n``.u_bank.credit_ok, 1); \
  sample($sformatf("u_slice%0d.rsp_ready", n), dut.u_slice``n``.rsp_ready, NUM_PORTS);

  task automatic sample_all();
    names.delete();
    values.delete();
    `CLUSTER_SAMPLE(0)
    `CLUSTER_SAMPLE(1)
    `CLUSTER_SAMPLE(2)
    `CLUSTER_SAMPLE(3)
    `SLICE_SAMPLE(0)
    `SLICE_SAMPLE(1)
    `SLICE_SAMPLE(2)
    `SLICE_SAMPLE(3)
    `SLICE_SAMPLE(4)
    `SLICE_SAMPLE(5)
    `SLICE_SAMPLE(6)
    `SLICE_SAMPLE(7)
    sample("axil_awready", axil_awready, 1);
    sample("axil_wready", axil_wready, 1);
    sample("axil_bvalid", axil_bvalid, 1);
    sample("axil_bresp", axil_bresp, 2);
    sample("axil_arready", axil_arready, 1);
    sample("axil_rvalid", axil_rvalid, 1);
    sample("axil_rresp", axil_rresp, 2);
  endtask

  // Both resets start asserted at power-up and last longer than either minimum. The banks then return their
  // credits one a cycle from the eighth edge after the core reset ends.
  int unknown [string];
  int checked = 0;

  initial begin
    for (int edge_index = 1; edge_index <= RESET_EDGES + CHECK_EDGES; edge_index++) begin
      @(negedge core_clk);
      if (edge_index == RESET_EDGES) begin
        core_rst_n = 1'b1;
        axil_rst_n = 1'b1;
      end
      if (edge_index >= RESET_EDGES + 7 && edge_index < RESET_EDGES + 7 + BANK_CREDITS) begin
        {bank7_credit, bank6_credit, bank5_credit, bank4_credit, bank3_credit, bank2_credit, bank1_credit, bank0_credit} = '1;
      end else begin
        {bank7_credit, bank6_credit, bank5_credit, bank4_credit, bank3_credit, bank2_credit, bank1_credit, bank0_credit} = '0;
      end
      if (edge_index >= SETTLE_EDGES) begin
        sample_all();
        checked++;
        foreach (values[index]) begin
          if ($isunknown(values[index])) unknown[names[index]]++;
        end
      end
    end

    $display("reset: %0d control outputs checked at %0d edges", names.size(), checked);
    foreach (unknown[name]) begin
      $display("unknown: %s at %0d edges", name, unknown[name]);
    end
    if (unknown.num() != 0) begin
      $error("reset: %0d control outputs are unknown after reset", unknown.num());
    end else begin
      $display("reset: no control output is unknown");
    end
    $finish;
  end

endmodule
