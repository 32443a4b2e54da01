module cas_axil_master
  import cas_bench_pkg::*;
(
  input  logic        core_clk,
  input  logic        edge_ahead,
  input  logic        edge_now,
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int READY_LOW_THROUGH = 1;
  localparam int READY_HIGH_BY = 4;

  longint last_ar_cycle = 0;
  longint last_r_cycle = 0;
  bit read_answered = 0;
  int since_release = -1;
  bit low_before = 0;
  bit taken_since_release = 0;
  int writes_open = 0;
  int reads_open = 0;
  bit held_b = 0;
  bit [1:0] held_bresp = '0;
  bit held_r = 0;
  bit [1:0] held_rresp = '0;
  bit [31:0] held_rdata = '0;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
  end

  // Inputs change at falling core_clk edges and both sides are read a little before the AXI clock edge. Nothing then
  // changes at a rising edge, where the simulator may order the bench's processes and the design's gated-clock
  // registers either way.
  localparam realtime SETTLE_NS = 0.1;

  realtime aligned_at = -1;

  task automatic before_edge();
    do
      @(negedge core_clk);
    while (!edge_ahead);
    aligned_at = $realtime;
  endtask

  task automatic after_edge();
    @(negedge core_clk);
    aligned_at = $realtime;
  endtask

  // a transfer starts at once when the caller already stands at a falling edge
  task automatic align();
    if ($realtime != aligned_at)
      @(negedge core_clk);
  endtask

  task automatic to_sample_point();
    if (!edge_ahead)
      @(negedge core_clk);
    #(SETTLE_NS);
  endtask

  // port checks at every AXI clock edge
  always @(negedge core_clk) begin
    if (edge_ahead) begin
      #(SETTLE_NS);
      if (!axil_rst_n) begin
        if (low_before && (awready || wready || arready))
          fail("an AXI ready is high during the AXI reset");
        if (low_before && (bvalid || rvalid))
          fail("axil_bvalid or axil_rvalid is high during the AXI reset");
        low_before = 1;
        since_release = -1;
        taken_since_release = 0;
        writes_open = 0;
        reads_open = 0;
        held_b = 0;
        held_r = 0;
      end else begin
        low_before = 0;
        since_release++;
        // assertion
        assert (!$isunknown({awready, wready, arready, bvalid, rvalid}))
        else fail("an AXI ready or valid is unknown");
        if (since_release <= READY_LOW_THROUGH && (awready || wready || arready))
          fail($sformatf("an AXI ready is high %0d AXI edges after the AXI reset ended", since_release));
        if (since_release == READY_HIGH_BY && !taken_since_release && !(awready && wready && arready))
          fail($sformatf("the AXI readies are not all high %0d AXI edges after the AXI reset ended", READY_HIGH_BY));

        if (held_b && (!bvalid || bresp != held_bresp))
          fail("axil_bvalid or axil_bresp changed before axil_bready");
        if (held_r && (!rvalid || rresp != held_rresp || rdata != held_rdata))
          fail("axil_rvalid, axil_rresp or axil_rdata changed before axil_rready");
        held_b = bvalid && !bready;
        held_bresp = bresp;
        held_r = rvalid && !rready;
        held_rresp = rresp;
        held_rdata = rdata;

        if (awvalid && awready) begin
          writes_open++;
          taken_since_release = 1;
        end
        if (arvalid && arready) begin
          reads_open++;
          taken_since_release = 1;
        end
        if (wvalid && wready)
          taken_since_release = 1;
        if (bvalid && bready) begin
          if (writes_open == 0)
            fail("write response with no write open");
          writes_open--;
        end
        if (rvalid && rready) begin
          if (reads_open == 0)
            fail("read data with no read open");
          reads_open--;
        end
      end
    end
  end

  task automatic idle_edges(int count);
    repeat (count) @(posedge axil_clk);
  endtask

  // AW and W go together (order 0), address first (1) or data first (2)
  task automatic write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb, input int order,
                       output bit [1:0] resp, output bit done);
    bit address_sent = 0;
    bit data_sent = 0;
    bit in_reset;
    bit answered;
    int gap = $urandom_range(1, 3);
    done = 0;
    resp = 2'b00;
    align();
    awaddr = addr;
    wdata = data;
    wstrb = strb;
    awvalid = order != 2;
    wvalid = order != 1;
    bready = 1'($urandom_range(0, 1));
    forever begin
      to_sample_point();
      in_reset = !axil_rst_n;
      address_sent |= awvalid && awready;
      data_sent |= wvalid && wready;
      answered = bvalid && bready;
      resp = bresp;
      after_edge();
      if (in_reset)
        break;
      if (answered) begin
        done = 1;
        break;
      end
      if (gap > 0)
        gap--;
      awvalid = !address_sent && (order != 2 || gap == 0);
      wvalid = !data_sent && (order != 1 || gap == 0);
      bready = $urandom_range(0, 2) != 0;
    end
    awvalid = 0;
    wvalid = 0;
    bready = 0;
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp, output bit done);
    bit in_reset;
    bit address_sent = 0;
    bit answered;
    done = 0;
    data = '0;
    resp = 2'b00;
    align();
    araddr = addr;
    arvalid = 1;
    read_answered = 0;
    rready = 1'($urandom_range(0, 1));
    forever begin
      to_sample_point();
      in_reset = !axil_rst_n;
      if (arvalid && arready) begin
        address_sent = 1;
        last_ar_cycle = cycle;
      end
      answered = rvalid && rready;
      data = rdata;
      resp = rresp;
      // a read counts as answered when the data is first offered
      if (rvalid && !read_answered)
        last_r_cycle = cycle;
      read_answered |= rvalid;
      after_edge();
      if (in_reset)
        break;
      if (answered) begin
        done = 1;
        break;
      end
      arvalid = !address_sent;
      rready = $urandom_range(0, 2) != 0;
    end
    if (!done)
      data = '0;
    arvalid = 0;
    rready = 0;
  endtask

endmodule
