module cas_tb;

  import cas_pkg::*;
  import cas_ref_model_pkg::*;
  import cas_bench_pkg::*;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] BACKOFF = 12'h004;
  localparam bit [11:0] AGE_LIMIT = 12'h008;
  localparam bit [11:0] STATUS = 12'h00c;
  localparam int CORE_RESET_EDGES = 8;
  localparam int AXIL_RESET_EDGES = 16;
  localparam int QUIET_CYCLES = 40;
  localparam int STALL_LIMIT = 4000;
  localparam int TABLE_ENTRIES = 26;

  // A retry head is picked at edge t+limit+5 after its port edge t, issued at t+limit+6 and sampled by the
  // bank at t+limit+8, against t+6 for a fresh lane.
  localparam int FRESH_SAMPLE = 6;
  localparam int AGED_SAMPLE = 8;
  localparam int RETRY_SAMPLE = 5;

  real period_ns = 1.25;
  string test_name = "random";
  int seed = 1;
  int drain_epoch = 3000;
  longint cycle_limit = 40000;
  int core_resets = 0;

  // expected registers and counter reads
  bit [31:0] reg_ctrl = 1;
  bit [31:0] reg_backoff = 8;
  bit [31:0] reg_age = 64;
  int exact_reads = 0;
  int reset_reads = 0;
  bit quiet_before_reset[NUM_SLICES] = '{default: 0};
  bit [31:0] count_before_reset[NUM_SLICES][5];
  bit [31:0] seen_count[NUM_SLICES][8];
  int seen_epoch[NUM_SLICES][8];
  longint seen_cycle[NUM_SLICES][8];

  initial
    for (int slice = 0; slice < NUM_SLICES; slice++)
      for (int counter = 0; counter < 8; counter++) begin
        if (counter < 5)
          count_before_reset[slice][counter] = '0;
        seen_count[slice][counter] = '0;
        seen_epoch[slice][counter] = -1;
        seen_cycle[slice][counter] = 0;
      end

  // clocks and resets
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic axil_rst_n = 0;
  logic axil_phase = 0;
  logic phase_sampled = 0;
  logic axil_gate = 0;
  logic axil_clk;

  // cluster ports
  logic              cl_req_valid[NUM_PORTS];
  logic              cl_req_ready[NUM_PORTS];
  logic [ADDR_W-1:0] cl_req_addr[NUM_PORTS];
  logic [DATA_W-1:0] cl_req_compare[NUM_PORTS];
  logic [DATA_W-1:0] cl_req_swap[NUM_PORTS];
  logic [TAG_W-1:0]  cl_req_tag[NUM_PORTS];
  logic              cl_rsp_valid[NUM_PORTS];
  logic              cl_rsp_ready[NUM_PORTS];
  logic [DATA_W-1:0] cl_rsp_data[NUM_PORTS];
  logic [TAG_W-1:0]  cl_rsp_tag[NUM_PORTS];

  // bank channels
  logic              bank_req_valid[NUM_SLICES];
  logic [ADDR_W-1:0] bank_req_addr[NUM_SLICES];
  logic [DATA_W-1:0] bank_req_compare[NUM_SLICES];
  logic [DATA_W-1:0] bank_req_swap[NUM_SLICES];
  logic [ID_W-1:0]   bank_req_id[NUM_SLICES];
  logic              bank_credit[NUM_SLICES];
  logic              bank_rsp_valid[NUM_SLICES];
  logic [ID_W-1:0]   bank_rsp_id[NUM_SLICES];
  logic [DATA_W-1:0] bank_rsp_data[NUM_SLICES];
  logic              bank_rsp_nack[NUM_SLICES];

  // register port
  logic        axil_awvalid;
  logic        axil_awready;
  logic [11:0] axil_awaddr;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [11:0] axil_araddr;
  logic        axil_rvalid;
  logic        axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  logic                   scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  cas_sequencer dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axil_phase(axil_phase),
    .cl0_req_valid(cl_req_valid[0]),
    .cl0_req_ready(cl_req_ready[0]),
    .cl0_req_addr(cl_req_addr[0]),
    .cl0_req_compare(cl_req_compare[0]),
    .cl0_req_swap(cl_req_swap[0]),
    .cl0_req_tag(cl_req_tag[0]),
    .cl0_rsp_valid(cl_rsp_valid[0]),
    .cl0_rsp_ready(cl_rsp_ready[0]),
    .cl0_rsp_data(cl_rsp_data[0]),
    .cl0_rsp_tag(cl_rsp_tag[0]),
    .cl1_req_valid(cl_req_valid[1]),
    .cl1_req_ready(cl_req_ready[1]),
    .cl1_req_addr(cl_req_addr[1]),
    .cl1_req_compare(cl_req_compare[1]),
    .cl1_req_swap(cl_req_swap[1]),
    .cl1_req_tag(cl_req_tag[1]),
    .cl1_rsp_valid(cl_rsp_valid[1]),
    .cl1_rsp_ready(cl_rsp_ready[1]),
    .cl1_rsp_data(cl_rsp_data[1]),
    .cl1_rsp_tag(cl_rsp_tag[1]),
    .cl2_req_valid(cl_req_valid[2]),
    .cl2_req_ready(cl_req_ready[2]),
    .cl2_req_addr(cl_req_addr[2]),
    .cl2_req_compare(cl_req_compare[2]),
    .cl2_req_swap(cl_req_swap[2]),
    .cl2_req_tag(cl_req_tag[2]),
    .cl2_rsp_valid(cl_rsp_valid[2]),
    .cl2_rsp_ready(cl_rsp_ready[2]),
    .cl2_rsp_data(cl_rsp_data[2]),
    .cl2_rsp_tag(cl_rsp_tag[2]),
    .cl3_req_valid(cl_req_valid[3]),
    .cl3_req_ready(cl_req_ready[3]),
    .cl3_req_addr(cl_req_addr[3]),
    .cl3_req_compare(cl_req_compare[3]),
    .cl3_req_swap(cl_req_swap[3]),
    .cl3_req_tag(cl_req_tag[3]),
    .cl3_rsp_valid(cl_rsp_valid[3]),
    .cl3_rsp_ready(cl_rsp_ready[3]),
    .cl3_rsp_data(cl_rsp_data[3]),
    .cl3_rsp_tag(cl_rsp_tag[3]),
    .bank0_req_valid(bank_req_valid[0]),
    .bank0_req_addr(bank_req_addr[0]),
    .bank0_req_compare(bank_req_compare[0]),
    .bank0_req_swap(bank_req_swap[0]),
    .bank0_req_id(bank_req_id[0]),
    .bank0_credit(bank_credit[0]),
    .bank0_rsp_valid(bank_rsp_valid[0]),
    .bank0_rsp_id(bank_rsp_id[0]),
    .bank0_rsp_data(bank_rsp_data[0]),
    .bank0_rsp_nack(bank_rsp_nack[0]),
    .bank1_req_valid(bank_req_valid[1]),
    .bank1_req_addr(bank_req_addr[1]),
    .bank1_req_compare(bank_req_compare[1]),
    .bank1_req_swap(bank_req_swap[1]),
    .bank1_req_id(bank_req_id[1]),
    .bank1_credit(bank_credit[1]),
    .bank1_rsp_valid(bank_rsp_valid[1]),
    .bank1_rsp_id(bank_rsp_id[1]),
    .bank1_rsp_data(bank_rsp_data[1]),
    .bank1_rsp_nack(bank_rsp_nack[1]),
    .bank2_req_valid(bank_req_valid[2]),
    .bank2_req_addr(bank_req_addr[2]),
    .bank2_req_compare(bank_req_compare[2]),
    .bank2_req_swap(bank_req_swap[2]),
    .bank2_req_id(bank_req_id[2]),
    .bank2_credit(bank_credit[2]),
    .bank2_rsp_valid(bank_rsp_valid[2]),
    .bank2_rsp_id(bank_rsp_id[2]),
    .bank2_rsp_data(bank_rsp_data[2]),
    .bank2_rsp_nack(bank_rsp_nack[2]),
    .bank3_req_valid(bank_req_valid[3]),
    .bank3_req_addr(bank_req_addr[3]),
    .bank3_req_compare(bank_req_compare[3]),
    .bank3_req_swap(bank_req_swap[3]),
    .bank3_req_id(bank_req_id[3]),
    .bank3_credit(bank_credit[3]),
    .bank3_rsp_valid(bank_rsp_valid[3]),
    .bank3_rsp_id(bank_rsp_id[3]),
    .bank3_rsp_data(bank_rsp_data[3]),
    .bank3_rsp_nack(bank_rsp_nack[3]),
    .bank4_req_valid(bank_req_valid[4]),
    .bank4_req_addr(bank_req_addr[4]),
    .bank4_req_compare(bank_req_compare[4]),
    .bank4_req_swap(bank_req_swap[4]),
    .bank4_req_id(bank_req_id[4]),
    .bank4_credit(bank_credit[4]),
    .bank4_rsp_valid(bank_rsp_valid[4]),
    .bank4_rsp_id(bank_rsp_id[4]),
    .bank4_rsp_data(bank_rsp_data[4]),
    .bank4_rsp_nack(bank_rsp_nack[4]),
    .bank5_req_valid(bank_req_valid[5]),
    .bank5_req_addr(bank_req_addr[5]),
    .bank5_req_compare(bank_req_compare[5]),
    .bank5_req_swap(bank_req_swap[5]),
    .bank5_req_id(bank_req_id[5]),
    .bank5_credit(bank_credit[5]),
    .bank5_rsp_valid(bank_rsp_valid[5]),
    .bank5_rsp_id(bank_rsp_id[5]),
    .bank5_rsp_data(bank_rsp_data[5]),
    .bank5_rsp_nack(bank_rsp_nack[5]),
    .bank6_req_valid(bank_req_valid[6]),
    .bank6_req_addr(bank_req_addr[6]),
    .bank6_req_compare(bank_req_compare[6]),
    .bank6_req_swap(bank_req_swap[6]),
    .bank6_req_id(bank_req_id[6]),
    .bank6_credit(bank_credit[6]),
    .bank6_rsp_valid(bank_rsp_valid[6]),
    .bank6_rsp_id(bank_rsp_id[6]),
    .bank6_rsp_data(bank_rsp_data[6]),
    .bank6_rsp_nack(bank_rsp_nack[6]),
    .bank7_req_valid(bank_req_valid[7]),
    .bank7_req_addr(bank_req_addr[7]),
    .bank7_req_compare(bank_req_compare[7]),
    .bank7_req_swap(bank_req_swap[7]),
    .bank7_req_id(bank_req_id[7]),
    .bank7_credit(bank_credit[7]),
    .bank7_rsp_valid(bank_rsp_valid[7]),
    .bank7_rsp_id(bank_rsp_id[7]),
    .bank7_rsp_data(bank_rsp_data[7]),
    .bank7_rsp_nack(bank_rsp_nack[7]),
    .axil_rst_n(axil_rst_n),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_cluster
    cas_cluster #(
      .INDEX(port)
    ) u_cluster (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .req_valid(cl_req_valid[port]),
      .req_ready(cl_req_ready[port]),
      .req_addr(cl_req_addr[port]),
      .req_compare(cl_req_compare[port]),
      .req_swap(cl_req_swap[port]),
      .req_tag(cl_req_tag[port]),
      .rsp_valid(cl_rsp_valid[port]),
      .rsp_ready(cl_rsp_ready[port]),
      .rsp_data(cl_rsp_data[port]),
      .rsp_tag(cl_rsp_tag[port])
    );
  end

  for (genvar bank = 0; bank < NUM_SLICES; bank++) begin : g_bank
    cas_bank #(
      .INDEX(bank)
    ) u_bank (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .req_valid(bank_req_valid[bank]),
      .req_addr(bank_req_addr[bank]),
      .req_compare(bank_req_compare[bank]),
      .req_swap(bank_req_swap[bank]),
      .req_id(bank_req_id[bank]),
      .credit(bank_credit[bank]),
      .rsp_valid(bank_rsp_valid[bank]),
      .rsp_id(bank_rsp_id[bank]),
      .rsp_data(bank_rsp_data[bank]),
      .rsp_nack(bank_rsp_nack[bank])
    );
  end

  cas_axil_master u_axil (
    .core_clk(core_clk),
    .edge_ahead(phase_sampled),
    .edge_now(axil_gate),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .awvalid(axil_awvalid),
    .awready(axil_awready),
    .awaddr(axil_awaddr),
    .wvalid(axil_wvalid),
    .wready(axil_wready),
    .wdata(axil_wdata),
    .wstrb(axil_wstrb),
    .bvalid(axil_bvalid),
    .bready(axil_bready),
    .bresp(axil_bresp),
    .arvalid(axil_arvalid),
    .arready(axil_arready),
    .araddr(axil_araddr),
    .rvalid(axil_rvalid),
    .rready(axil_rready),
    .rdata(axil_rdata),
    .rresp(axil_rresp)
  );

  // an AXI clock edge follows every edge that samples axil_phase high
  always @(posedge core_clk)
    axil_phase <= ~axil_phase;

  always @(posedge core_clk)
    phase_sampled <= axil_phase;

  always @(negedge core_clk)
    axil_gate <= phase_sampled;

  assign axil_clk = core_clk & axil_gate;

  // The count moves at the rising edge, so the processes of that edge and of the falling edge before it read one value.
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // core reset edges
  always @(posedge core_clk) begin
    if (!core_rst_n && !core_in_reset) begin
      core_in_reset = 1;
      core_reset_start = cycle;
      core_resets++;
      model.core_reset();
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        quiet_before_reset[slice] = last_event[slice] < cycle - QUIET_CYCLES;
        for (int counter = 0; counter < 5; counter++)
          count_before_reset[slice][counter] = bench_count(slice, counter);
      end
      clear_counts();
    end else if (core_rst_n && core_in_reset) begin
      core_in_reset = 0;
      core_reset_end = cycle;
    end
  end

  // watchdog
  always @(posedge core_clk) begin
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_bench();
    end
    if (model.pending() != 0 && !core_in_reset && cycle - last_return > STALL_LIMIT && cycle - core_reset_end > STALL_LIMIT) begin
      fail($sformatf("watchdog: %0d lanes outstanding and no response for %0d cycles", model.pending(), STALL_LIMIT));
      model.list_outstanding(8);
      finish_bench();
    end
  end

  // port assertions
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port_checks
    always @(posedge core_clk)
      if (core_rst_n && core_reset_end >= 0)
        // assertion
        assert (!$isunknown({cl_req_ready[port], cl_rsp_valid[port]}))
        else fail($sformatf("cl%0d_req_ready or cl%0d_rsp_valid is unknown", port, port));
  end

  for (genvar bank = 0; bank < NUM_SLICES; bank++) begin : g_bank_checks
    always @(posedge core_clk)
      if (core_rst_n && core_reset_end >= 0)
        // assertion
        assert (!$isunknown(bank_req_valid[bank]))
        else fail($sformatf("bank%0d_req_valid is unknown", bank));
  end

  function automatic void finish_bench();
    int unsigned returned = 0;
    collect_model_errors();
    for (int port = 0; port < NUM_PORTS; port++)
      returned += port_returns[port];
    $display("test %s seed %0d: %0d lanes accepted, %0d responses, %0d core resets, %0d cycles, %0d errors",
             test_name, seed, model.next_serial, returned, core_resets, cycle, errors);
    $display("most NACKs of one lane %0d, longest backoff checked %0d cycles, counter reads %0d exact and %0d across a core reset",
             model.most_nacks, model.longest_backoff, exact_reads, reset_reads);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic bit writable(bit [11:0] addr);
    return addr == CTRL || addr == BACKOFF || addr == AGE_LIMIT;
  endfunction

  function automatic bit is_counter(bit [11:0] addr);
    return addr >= 12'h100 && addr <= 12'h1fc && addr[1:0] == 2'b00;
  endfunction

  function automatic bit readable(bit [11:0] addr);
    return writable(addr) || addr == STATUS || is_counter(addr);
  endfunction

  function automatic bit [11:0] counter_addr(int slice, int counter);
    return 12'h100 + 12'(slice * 32 + counter * 4);
  endfunction

  function automatic bit [31:0] register_value(bit [11:0] addr);
    case (addr)
      CTRL: return reg_ctrl;
      BACKOFF: return reg_backoff;
      AGE_LIMIT: return reg_age;
      default: return '0;
    endcase
  endfunction

  function automatic bit [31:0] bench_count(int slice, int counter);
    case (counter)
      0: return accepted_count[slice];
      1: return issued_count[slice];
      2: return nack_count[slice];
      3: return returned_count[slice];
      4: return retry_count[slice];
      default: return '0;
    endcase
  endfunction

  function automatic void registers_reset();
    reg_ctrl = 1;
    reg_backoff = 8;
    reg_age = 64;
    model.set_backoff(8, cycle);
    if (!ctrl_enable) begin
      ctrl_enable = 1;
      ctrl_changed = cycle;
    end
  endfunction

  // resets change half a cycle away from the edges that sample them
  task automatic core_reset(int edges, bit first_access = 1);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (2) @(negedge core_clk);
    if (first_access)
      for (int port = 0; port < NUM_PORTS; port++)
        push_lane(port, fresh_addr(2 * port + $urandom_range(0, 1)), 0, ctrl_enable);
    repeat (edges - 2) @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic axil_reset(int edges);
    u_axil.before_edge();
    axil_rst_n = 0;
    u_axil.after_edge();
    registers_reset();
    repeat (edges) u_axil.before_edge();
    axil_rst_n = 1;
  endtask

  task automatic power_up_reset(int core_edges = 24, int axil_edges = 20);
    fork
      begin
        repeat (core_edges) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1;
      end
      begin
        repeat (axil_edges) @(posedge axil_clk);
        u_axil.before_edge();
        axil_rst_n = 1;
      end
    join
    repeat (12) @(posedge core_clk);
  endtask

  task automatic idle(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_answered(int limit = 3000);
    longint start = cycle;
    while ((model.pending() != 0 || scripted() != 0) && cycle - start < limit)
      @(posedge core_clk);
    if (model.pending() != 0 || scripted() != 0) begin
      fail($sformatf("%0d lanes unanswered and %0d not taken after %0d cycles", model.pending(), scripted(), limit));
      model.list_outstanding(8);
      collect_model_errors();
    end
  endtask

  task automatic drain(int limit = 6000);
    stop_traffic();
    hot_pct = 0;
    storm_until = -1;
    nack_left.delete();
    credit_delay_max = 0;
    for (int bank = 0; bank < NUM_SLICES; bank++) begin
      nack_pct[bank] = 0;
      credit_hold[bank] = 0;
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      rsp_ready_pct[port] = 100;
      slice_mask[port] = '1;
    end
    wait_answered(limit);
    idle(8);
  endtask

  task automatic write_register(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf);
    bit [1:0] resp;
    bit done;
    bit [31:0] mask;
    bit [31:0] merged;
    // the port checks wait while a new enable may be taking effect
    if (addr == CTRL)
      ctrl_changed = cycle + 1000;
    u_axil.write(addr, data, strb, $urandom_range(0, 2), resp, done);
    if (addr == CTRL)
      ctrl_changed = cycle;
    if (!done)
      return;
    if (!writable(addr)) begin
      if (resp != SLVERR)
        fail($sformatf("write to %h answered %b, not SLVERR", addr, resp));
      return;
    end
    if (resp != OKAY)
      fail($sformatf("write to %h answered %b, not OKAY", addr, resp));
    for (int lane = 0; lane < 4; lane++)
      mask[8 * lane +: 8] = {8{strb[lane]}};
    merged = (register_value(addr) & ~mask) | (data & mask);
    case (addr)
      CTRL: begin
        reg_ctrl = merged & 32'h1;
        if (ctrl_enable != reg_ctrl[0]) begin
          ctrl_enable = reg_ctrl[0];
          ctrl_changed = cycle;
        end
      end
      BACKOFF: begin
        reg_backoff = merged & 32'hff;
        model.set_backoff(int'(reg_backoff), cycle);
      end
      AGE_LIMIT: reg_age = merged & 32'hff;
      default: ;
    endcase
  endtask

  function automatic void check_counter(int slice, int counter, bit [31:0] data, bit [1:0] resp, longint ar_cycle, longint r_cycle);
    longint reset_start = core_reset_start;
    longint reset_end = core_in_reset ? r_cycle + 1000 : core_reset_end;
    bit started_before = ar_cycle < reset_start;
    bit must_fail = (started_before && r_cycle > reset_start + 6) || (!started_before && ar_cycle < reset_end - 1);
    bit either = (started_before && r_cycle >= reset_start && r_cycle <= reset_start + 6) || (ar_cycle >= reset_end - 1 && ar_cycle <= reset_end + 10);
    bit quiet = last_event[slice] < ar_cycle - QUIET_CYCLES && reset_end < ar_cycle - QUIET_CYCLES;
    string name = $sformatf("counter %0d of slice %0d", counter, slice);
    // a read answered before the latest core reset began belongs to the epoch before it
    int epoch = r_cycle < reset_start ? core_resets - 1 : core_resets;

    if (must_fail) begin
      reset_reads++;
      if (resp != SLVERR || data != 0)
        fail($sformatf("%s read across a core reset gave %b, %h, not SLVERR and 0", name, resp, data));
      return;
    end
    if (resp == SLVERR && either) begin
      reset_reads++;
      if (data != 0)
        fail($sformatf("%s gave SLVERR with data %h", name, data));
      return;
    end
    // an answer that was on its way when the reset started holds the count from before it
    if (either && r_cycle <= reset_start + 6 && ar_cycle < reset_start - 1 && quiet_before_reset[slice] && counter < 5
        && data != count_before_reset[slice][counter])
      fail($sformatf("%s is %0d just before a core reset, expected %0d", name, data, count_before_reset[slice][counter]));
    if (either)
      return;
    if (resp != OKAY) begin
      fail($sformatf("%s read gave %b, not OKAY", name, resp));
      return;
    end
    if (quiet)
      exact_reads++;
    if (quiet && counter < 5 && data != bench_count(slice, counter))
      fail($sformatf("%s is %0d, expected %0d", name, data, bench_count(slice, counter)));
    if (quiet && counter >= 5 && !busy_since_reset[slice] && data != 0)
      fail($sformatf("%s is %0d with no traffic since the core reset", name, data));
    if (quiet && counter >= 5 && seen_epoch[slice][counter] == epoch && seen_cycle[slice][counter] > last_event[slice] && data != seen_count[slice][counter])
      fail($sformatf("%s moved from %0d to %0d with no traffic", name, seen_count[slice][counter], data));
    if (seen_epoch[slice][counter] == epoch && data < seen_count[slice][counter])
      fail($sformatf("%s went back from %0d to %0d", name, seen_count[slice][counter], data));
    // counter 5 counts only cycles in which the slice holds no credit, so it stays put over a span in which
    // the slice's bank never saw the slice's credits fall to the margin
    if (quiet && counter == 5 && seen_epoch[slice][counter] == epoch && seen_cycle[slice][counter] > credit_low_cycle[slice]
        && data != seen_count[slice][counter])
      fail($sformatf("%s moved from %0d to %0d while the slice held credits", name, seen_count[slice][counter], data));
    seen_count[slice][counter] = data;
    seen_epoch[slice][counter] = epoch;
    seen_cycle[slice][counter] = ar_cycle;
  endfunction

  function automatic void check_status(bit [31:0] data, bit [1:0] resp, longint ar_cycle, longint r_cycle);
    longint reset_end = core_in_reset ? r_cycle + 1000 : core_reset_end;
    if (resp != OKAY)
      fail($sformatf("STATUS read gave %b", resp));
    if (data[31:1] != 0)
      fail($sformatf("STATUS reads %h, its upper bits set", data));
    if (ar_cycle >= core_reset_start + 8 && r_cycle <= reset_end && data[0] != 1)
      fail("STATUS reads 0 during a core reset");
    if (ar_cycle >= reset_end + 16 && ar_cycle > core_reset_start && data[0] != 0)
      fail("STATUS reads 1 after the core reset ended");
  endfunction

  task automatic read_register(bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp, output bit done);
    u_axil.read(addr, data, resp, done);
    if (!done)
      return;
    if (!readable(addr)) begin
      if (resp != SLVERR || data != 0)
        fail($sformatf("read of %h gave %b, %h, not SLVERR and 0", addr, resp, data));
    end else if (is_counter(addr)) begin
      check_counter(int'(addr[7:5]), int'(addr[4:2]), data, resp, u_axil.last_ar_cycle, u_axil.last_r_cycle);
    end else if (addr == STATUS) begin
      check_status(data, resp, u_axil.last_ar_cycle, u_axil.last_r_cycle);
    end else begin
      if (resp != OKAY)
        fail($sformatf("read of %h gave %b, not OKAY", addr, resp));
      if (data != register_value(addr))
        fail($sformatf("register %h reads %h, expected %h", addr, data, register_value(addr)));
    end
  endtask

  task automatic read(bit [11:0] addr);
    bit [31:0] data;
    bit [1:0] resp;
    bit done;
    read_register(addr, data, resp, done);
  endtask

  task automatic expect_counter_above(int slice, int counter, bit [31:0] least);
    bit [31:0] data;
    bit [1:0] resp;
    bit done;
    read_register(counter_addr(slice, counter), data, resp, done);
    if (!done || resp != OKAY || data <= least)
      fail($sformatf("counter %0d of slice %0d reads %0d (response %b), expected above %0d", counter, slice, data, resp, least));
  endtask

  task automatic read_counters(int slice);
    for (int counter = 0; counter < 8; counter++)
      read(counter_addr(slice, counter));
  endtask

  task automatic read_settings();
    read(CTRL);
    read(BACKOFF);
    read(AGE_LIMIT);
    read(STATUS);
  endtask

  function automatic void print_figure(string name, real value);
    $display("FIGURE %s %0.2f", name, value);
  endfunction

  // sustained load, then idle
  task automatic run_workload();
    localparam int ACCEPT_WINDOW = 2000;
    localparam int ISSUE_WINDOW = 1000;
    localparam int MIXED_WINDOW = 600;
    localparam int IDLE_WINDOW = 1000;
    localparam int ISSUE_SLICE = 3;
    int unsigned accepted = 0;
    int unsigned issued = 0;
    int most = 0;
    realtime full_start;
    realtime full_end;
    realtime idle_start;
    realtime idle_end;

    power_up_reset();

    latency_min = 4;
    latency_max = BANK_ROUND_TRIP;
    start_traffic(100);
    idle(300);
    measure_ports = 1;
    full_start = $realtime;
    idle(ACCEPT_WINDOW);
    measure_ports = 0;
    full_end = $realtime;
    for (int port = 0; port < NUM_PORTS; port++)
      accepted += port_accepts[port];
    drain();

    for (int port = 0; port < NUM_PORTS; port++)
      slice_mask[port] = 1 << ISSUE_SLICE;
    latency_min = BANK_ROUND_TRIP;
    start_traffic(100);
    idle(300);
    measure_issue = 1;
    idle(ISSUE_WINDOW);
    measure_issue = 0;
    issued = bank_issues[ISSUE_SLICE];

    // the same load with NACKs, so that retry heads and fresh lanes take turns at the issue stage
    nack_pct[ISSUE_SLICE] = 10;
    idle(100);
    bank_issues[ISSUE_SLICE] = 0;
    measure_issue = 1;
    idle(MIXED_WINDOW);
    measure_issue = 0;
    drain();

    latency_min = 2;
    latency_max = 2;
    for (int slice = 0; slice < NUM_SLICES; slice++)
      for (int port = 0; port < NUM_PORTS; port++) begin
        push_lane(port, fresh_addr(slice), cycle + 1, 0, 1);
        wait_answered(200);
        idle(4);
      end
    foreach (probe_lanes[index])
      if (probe_lanes[index].first_issue - probe_lanes[index].accepted > most)
        most = int'(probe_lanes[index].first_issue - probe_lanes[index].accepted);
    if (probe_lanes.size() != NUM_SLICES * NUM_PORTS)
      fail($sformatf("%0d of %0d latency lanes were measured", probe_lanes.size(), NUM_SLICES * NUM_PORTS));
    latency_min = 1;
    latency_max = BANK_ROUND_TRIP;

    drain();
    quiet_payload = 1;
    idle(50);
    idle_start = $realtime;
    idle(IDLE_WINDOW);
    idle_end = $realtime;
    quiet_payload = 0;

    print_figure("port_accept_pct", 100.0 * real'(accepted) / real'(NUM_PORTS * ACCEPT_WINDOW));
    print_figure("slice_issue_pct", 100.0 * real'(issued) / real'(ISSUE_WINDOW));
    print_figure("slice_issue_mixed_pct", 100.0 * real'(bank_issues[ISSUE_SLICE]) / real'(MIXED_WINDOW));
    print_figure("fresh_latency_cycles", real'(most));
    // The specification's throughput and latency targets hold in every run of this test, except one that
    // only drives activity and says so with +no_targets (the idle-power check's run on a layout netlist).
    if (!$test$plusargs("no_targets")) begin
      if (100.0 * real'(accepted) / real'(NUM_PORTS * ACCEPT_WINDOW) < 98.0)
        fail($sformatf("the ports accepted %0d of %0d offers, under 98%%", accepted, NUM_PORTS * ACCEPT_WINDOW));
      if (100.0 * real'(issued) / real'(ISSUE_WINDOW) < 99.0)
        fail($sformatf("slice %0d issued %0d lanes in %0d cycles, under 99%%", ISSUE_SLICE, issued, ISSUE_WINDOW));
      if (most > 8)
        fail($sformatf("a fresh lane waited %0d cycles to issue, over 8", most));
    end
    print_figure("full_start_ns", full_start);
    print_figure("full_end_ns", full_end);
    print_figure("idle_start_ns", idle_start);
    print_figure("idle_end_ns", idle_end);
  endtask

  // The second lane of an address is offered at each gap after the first, so that it reaches the table in every
  // cycle around the retire, or the NACK, of the first.
  task automatic sweep_pairs(int latency, int first_gap, int last_gap, bit nack_first, inout int trial);
    bit [ADDR_W-1:0] addr;
    latency_min = latency;
    latency_max = latency;
    for (int gap = first_gap; gap <= last_gap; gap++) begin
      addr = fresh_addr(trial % NUM_SLICES);
      if (nack_first)
        nack_left[addr] = 1;
      push_lane(trial % NUM_PORTS, addr, cycle + 1);
      push_lane((trial + 1) % NUM_PORTS, addr, cycle + 1 + gap);
      trial++;
      wait_answered(400);
    end
    latency_min = 1;
    latency_max = BANK_ROUND_TRIP;
  endtask

  // Two- and three-lane chains in every entry of every slice, with the lanes of one address spread over
  // other addresses' table cycles, so that successors wait while other lanes pass and every chain ends with
  // a two-lane retire.
  task automatic chains_everywhere();
    localparam int ADDRESSES = 24;
    localparam int OVER_FULL = 32;
    bit [ADDR_W-1:0] addrs[NUM_SLICES][ADDRESSES];

    for (int round = 0; round < 2; round++) begin
      latency_min = round == 0 ? 6 : 12;
      latency_max = round == 0 ? 14 : BANK_ROUND_TRIP;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        nack_pct[slice] = 10;
        for (int index = 0; index < ADDRESSES; index++)
          addrs[slice][index] = fresh_addr(slice);
      end
      for (int group = 0; group < ADDRESSES; group += NUM_PORTS)
        for (int lane = 0; lane < 3; lane++)
          for (int index = group; index < group + NUM_PORTS; index++)
            for (int slice = 0; slice < NUM_SLICES; slice++)
              if (lane < 2 || (index + round) % 2 == 1)
                push_lane((slice + index + lane) % NUM_PORTS, addrs[slice][index], 0);
      wait_answered(3000);
      for (int slice = 0; slice < NUM_SLICES; slice++)
        nack_pct[slice] = 0;
      idle(QUIET_CYCLES + 10);
      for (int slice = 0; slice < NUM_SLICES; slice++)
        read(counter_addr(slice, 4));
    end

    // three-lane chains in a full table while the banks keep their credits, so that every entry promotes a
    // successor that then issues as a retry head without a NACK
    latency_min = 4;
    latency_max = 10;
    for (int bank = 0; bank < NUM_SLICES; bank++)
      credit_hold[bank] = 1;
    for (int index = 0; index < OVER_FULL; index++)
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        bit [ADDR_W-1:0] addr = fresh_addr(slice);
        for (int lane = 0; lane < 3; lane++)
          push_lane((slice + lane) % NUM_PORTS, addr, 0);
      end
    idle(400);
    for (int bank = 0; bank < NUM_SLICES; bank++)
      credit_hold[bank] = 0;
    wait_answered(3000);
    idle(QUIET_CYCLES + 10);
    for (int slice = 0; slice < NUM_SLICES; slice++)
      read(counter_addr(slice, 4));
    latency_min = 1;
    latency_max = BANK_ROUND_TRIP;
  endtask

  // directed cases that follow single lanes at one bank latency
  task automatic begin_probe(int latency);
    latency_min = latency;
    latency_max = latency;
    probe_lanes.delete();
  endtask

  task automatic end_probe();
    probe_lanes.delete();
    latency_min = 1;
    latency_max = BANK_ROUND_TRIP;
  endtask

  // In every table entry of four slices a lane links behind a lone head in the cycle in which the head
  // retires, and must become the head and issue as a fresh lane. The entries below it hold heads NACKed once,
  // which retry one a cycle with nothing else to issue, so each must reach the bank exactly b + 5 cycles after
  // its NACK.
  task automatic retire_link_everywhere();
    localparam int SLICES = 4;
    localparam int LATENCY = 3;
    localparam int RETIRE_GAP = LATENCY + 4;
    localparam int BASE = 40;
    localparam int PRIMER_LEAD = 12;
    bit [TABLE_ENTRIES-1:0] reached[SLICES];
    cas_lane first_of[bit [ADDR_W-1:0]];
    bit [ADDR_W-1:0] addr;
    longint start;

    write_register(BACKOFF, BASE);
    begin_probe(LATENCY);
    for (int slice = 0; slice < SLICES; slice++)
      reached[slice] = '0;

    // a lone lane first takes the spare entry left by the previous round, so that the lanes after it fill
    // the entries from 0 up
    for (int below = 0; below < TABLE_ENTRIES; below++) begin
      start = cycle + 4 + PRIMER_LEAD;
      for (int slice = 0; slice < SLICES; slice++) begin
        push_lane(slice, fresh_addr(slice), start - PRIMER_LEAD);
        for (int lane = 0; lane < below; lane++) begin
          addr = fresh_addr(slice);
          nack_left[addr] = 1;
          push_lane(slice, addr, start + lane, 0, 1);
        end
        addr = fresh_addr(slice);
        push_lane(slice, addr, start + below, 0, 1);
        push_lane(slice, addr, start + below + RETIRE_GAP, 0, 1);
      end
      wait_answered(below + 400);

      first_of.delete();
      foreach (probe_lanes[index]) begin
        cas_lane lane = probe_lanes[index];
        int slice = slice_of(lane.addr);
        if (lane.nacks == 1 && lane.last_issue != lane.last_nack + RETRY_SAMPLE + BASE)
          fail($sformatf("%s, NACKed once with nothing else to issue, retried %0d cycles after its NACK, expected %0d",
                         lane.name(), lane.last_issue - lane.last_nack, RETRY_SAMPLE + BASE));
        if (!first_of.exists(lane.addr)) begin
          first_of[lane.addr] = lane;
        end else if (lane.first_issue == lane.accepted + FRESH_SAMPLE && lane.last_id == first_of[lane.addr].last_id
                     && lane.last_id < TABLE_ENTRIES) begin
          reached[slice][lane.last_id] = 1;
        end
      end
      probe_lanes.delete();
    end

    for (int slice = 0; slice < SLICES; slice++) begin
      if (~reached[slice] != '0)
        fail($sformatf("slice %0d saw a lane link behind a retiring lone head only in entries %h", slice, reached[slice]));
    end
    end_probe();
  endtask

  // same-address pairs, link and retire in one cycle, one address from several ports at once
  task automatic run_same_address();
    int trial = 0;
    bit [ADDR_W-1:0] addr;
    bit [ADDR_W-1:0] other;

    power_up_reset();
    write_register(BACKOFF, 2);

    sweep_pairs(3, 0, 14, 0, trial);
    sweep_pairs(BANK_ROUND_TRIP, 8, 34, 0, trial);
    sweep_pairs(5, 0, 22, 1, trial);

    // one address from two and from four ports in the same cycle
    for (int round = 0; round < 16; round++) begin
      addr = fresh_addr(round % NUM_SLICES);
      for (int port = 0; port < NUM_PORTS; port++)
        if (round >= 8 || port == round % NUM_PORTS || port == (round + 1) % NUM_PORTS)
          push_lane(port, addr, cycle + 3);
      wait_answered(400);
    end

    // chains on two addresses of one line from every port
    addr = fresh_addr(5);
    other = addr_in_line(addr, addr[5:3] + 1);
    for (int lane = 0; lane < 12; lane++)
      for (int port = 0; port < NUM_PORTS; port++)
        push_lane(port, (lane + port) % 2 ? addr : other, 0);
    nack_pct[5] = 15;
    wait_answered(3000);
    nack_pct[5] = 0;

    chains_everywhere();
    odd_backoff_pairs(0);
    odd_backoff_pairs(4);
    retire_link_everywhere();

    // back-to-back pairs from one port
    for (int round = 0; round < 8; round++) begin
      addr = fresh_addr(round);
      push_lane(round % NUM_PORTS, addr, 0);
      push_lane(round % NUM_PORTS, addr, 0);
      push_lane(round % NUM_PORTS, fresh_addr((round + 1) % NUM_SLICES), 0);
      push_lane(round % NUM_PORTS, addr, 0);
    end
    wait_answered(1000);

    start_traffic(50);
    hot_addrs = {addr, other};
    hot_pct = 30;
    idle(600);
    drain();
    read_counters(5);
  endtask

  // Every slice of the group takes exactly one lane a cycle, from the ports in turn, so that it always holds a
  // fresh lane. A group has at most three slices, because with four every response port runs at one response
  // a cycle and its egress slots can run out. A lane NACKed once waits until it is aged and then takes the
  // cycle of the fresh lane, which waits in its turn. NACKs are spaced so that no two of these chains meet.
  task automatic age_flood(int limit, int first_slice, int slices, int length, int latency, int chains);
    localparam int FIRST_NACK = 12;
    longint start;
    longint last_fresh;
    int taken[longint];
    int checked[NUM_SLICES];
    bit [(1 << ID_W) - 1:0] entries[NUM_SLICES];
    int step = limit + 2;

    write_register(BACKOFF, 1);
    write_register(AGE_LIMIT, limit);
    begin_probe(latency);
    start = cycle + 8;
    for (int n = 0; n < length; n++)
      for (int slice = first_slice; slice < first_slice + slices; slice++) begin
        int port = (slice + n) % NUM_PORTS;
        bit [ADDR_W-1:0] addr = fresh_addr(slice);
        for (int chain = 0; chain < chains; chain++)
          if (n == FIRST_NACK + slice + chain * (step + step / chains + 1))
            nack_left[addr] = 1;
        push_lane(port, addr, start + n, 0, 1);
      end
    wait_answered(length + 2000);
    last_fresh = start + length - 1 + FRESH_SAMPLE;

    foreach (probe_lanes[index]) begin
      cas_lane lane = probe_lanes[index];
      int slice = slice_of(lane.addr);
      longint aged = lane.accepted + limit + AGED_SAMPLE;
      longint due;
      if (taken.exists(lane.accepted * NUM_SLICES + slice))
        taken[lane.accepted * NUM_SLICES + slice]++;
      else
        taken[lane.accepted * NUM_SLICES + slice] = 1;
      if (lane.nacks == 0) begin
        if (lane.first_issue != lane.accepted + FRESH_SAMPLE && aged <= last_fresh && lane.first_issue != aged)
          fail($sformatf("age limit %0d: %s reached the bank %0d cycles after acceptance, expected %0d or %0d",
                         limit, lane.name(), lane.first_issue - lane.accepted, FRESH_SAMPLE, limit + AGED_SAMPLE));
        else if (lane.first_issue == aged) begin
          checked[slice]++;
          entries[slice][lane.last_id] = 1;
        end
      end else begin
        due = lane.last_nack + RETRY_SAMPLE + 1 > aged ? lane.last_nack + RETRY_SAMPLE + 1 : aged;
        if (due <= last_fresh && lane.last_issue != due)
          fail($sformatf("age limit %0d: %s retried %0d cycles after acceptance, expected %0d",
                         limit, lane.name(), lane.last_issue - lane.accepted, due - lane.accepted));
        else if (due <= last_fresh) begin
          checked[slice]++;
          entries[slice][lane.last_id] = 1;
        end
      end
    end

    for (int slice = first_slice; slice < first_slice + slices; slice++) begin
      for (longint when = start; when < start + length; when++)
        if (!taken.exists(when * NUM_SLICES + slice) || taken[when * NUM_SLICES + slice] != 1) begin
          fail($sformatf("age limit %0d: slice %0d did not take one lane in cycle %0d of the flood", limit, slice, when - start));
          break;
        end
      if (checked[slice] < chains)
        fail($sformatf("age limit %0d: slice %0d issued %0d aged lanes", limit, slice, checked[slice]));
      $display("age limit %0d slice %0d: %0d aged issues checked, entries %h", limit, slice, checked[slice], entries[slice]);
    end
    end_probe();
  endtask

  // One lane a cycle into each slice of the group from cycle start on, where a lane repeats the address of the
  // lane before it at varying gaps, so that the second lanes land in many entries. Returns the pairs pushed.
  function automatic int push_pair_flood(int first_slice, int slices, int length, longint start, int first_pair,
                                         int gap, int stride, int spread);
    bit [ADDR_W-1:0] previous[NUM_SLICES];
    int pairs = 0;

    for (int n = 0, next_pair = first_pair; n < length; n++) begin
      for (int slice = first_slice; slice < first_slice + slices; slice++) begin
        if (n != next_pair)
          previous[slice] = fresh_addr(slice);
        push_lane((slice + n) % NUM_PORTS, previous[slice], start + n, 0, 1);
      end
      if (n == next_pair)
        next_pair += gap + (++pairs * stride) % spread;
    end
    return pairs;
  endfunction

  // Every slice of the group takes one lane a cycle, and every 7 to 13 cycles a lane repeats the address of the
  // lane before it. With a short AGE_LIMIT the second lane is aged while it waits behind the first one at the
  // bank, keeps the flag when it is promoted, and must reach the bank RETRY_SAMPLE + 1 cycles after its slice
  // sampled the first one's answer, ahead of the fresh lanes.
  task automatic aged_successors(int first_slice, int slices, int length, int latency);
    localparam int LIMIT = 4;
    localparam int PAIR_SPACING = 10;
    longint start;
    longint last_fresh;
    int taken[longint];
    int checked[NUM_SLICES];
    bit [(1 << ID_W) - 1:0] entries[NUM_SLICES];
    cas_lane first_of[bit [ADDR_W-1:0]];
    int pairs;

    write_register(AGE_LIMIT, LIMIT);
    begin_probe(latency);
    start = cycle + 8;
    pairs = push_pair_flood(first_slice, slices, length, start, PAIR_SPACING, PAIR_SPACING - 3, 5, 7);
    wait_answered(length + 2000);
    last_fresh = start + length - 1 + FRESH_SAMPLE;

    foreach (probe_lanes[index]) begin
      cas_lane lane = probe_lanes[index];
      int slice = slice_of(lane.addr);
      longint answer;
      if (taken.exists(lane.accepted * NUM_SLICES + slice))
        taken[lane.accepted * NUM_SLICES + slice]++;
      else
        taken[lane.accepted * NUM_SLICES + slice] = 1;
      if (!first_of.exists(lane.addr)) begin
        first_of[lane.addr] = lane;
        continue;
      end
      answer = answered_at.exists(first_of[lane.addr].serial) ? answered_at[first_of[lane.addr].serial] : -1;
      if (answer < 0 || lane.nacks != 0 || lane.accepted + 3 + LIMIT + 1 > answer + 1 || answer + RETRY_SAMPLE + 1 > last_fresh)
        continue;
      if (lane.first_issue != answer + RETRY_SAMPLE + 1) begin
        fail($sformatf("age limit %0d: aged successor %s reached the bank %0d cycles after its predecessor's answer, expected %0d",
                       LIMIT, lane.name(), lane.first_issue - answer, RETRY_SAMPLE + 1));
      end else begin
        checked[slice]++;
        entries[slice][lane.last_id] = 1;
      end
    end

    for (int slice = first_slice; slice < first_slice + slices; slice++) begin
      for (longint when = start; when < start + length; when++)
        if (!taken.exists(when * NUM_SLICES + slice) || taken[when * NUM_SLICES + slice] != 1) begin
          fail($sformatf("aged successors: slice %0d did not take one lane in cycle %0d of the flood", slice, when - start));
          break;
        end
      // the last two pairs are answered too close to the end of the flood to be judged
      if (checked[slice] < pairs - 2)
        fail($sformatf("aged successors: slice %0d issued %0d of %0d aged successors in the flood", slice, checked[slice], pairs));
      $display("aged successors slice %0d: %0d checked, entries %h", slice, checked[slice], entries[slice]);
    end
    end_probe();
  endtask

  // A head NACKed once waits out a long backoff in a slice that holds nothing else, and fresh lanes arrive in
  // every cycle only shortly before the backoff ends. The quiet cycles count toward its age, so it is aged by
  // then and must reach the bank exactly RETRY_SAMPLE + b cycles after its NACK, ahead of the fresh lanes.
  task automatic quiet_then_flood(int first_slice, int slices);
    localparam int LIMIT = 60;
    localparam int BASE = 100;
    localparam int LATENCY = 4;
    localparam int FLOOD_FROM = 80;
    localparam int FLOOD_LENGTH = 60;
    bit [ADDR_W-1:0] addr;
    longint start;

    write_register(AGE_LIMIT, LIMIT);
    write_register(BACKOFF, BASE);
    begin_probe(LATENCY);
    start = cycle + 8;
    for (int slice = first_slice; slice < first_slice + slices; slice++) begin
      addr = fresh_addr(slice);
      nack_left[addr] = 1;
      push_lane(slice % NUM_PORTS, addr, start, 0, 1);
    end
    for (int n = 0; n < FLOOD_LENGTH; n++)
      for (int slice = first_slice; slice < first_slice + slices; slice++)
        push_lane((slice + n) % NUM_PORTS, fresh_addr(slice), start + FLOOD_FROM + n);
    wait_answered(FLOOD_FROM + FLOOD_LENGTH + 1000);

    foreach (probe_lanes[index]) begin
      cas_lane lane = probe_lanes[index];
      if (lane.nacks != 1 || lane.last_issue != lane.last_nack + RETRY_SAMPLE + BASE)
        fail($sformatf("%s, aged while its slice was quiet, retried %0d cycles after its NACK, expected %0d",
                       lane.name(), lane.last_issue - lane.last_nack, RETRY_SAMPLE + BASE));
    end
    end_probe();
  endtask

  // Stamp bit k of a lane in an entry's age compare takes both values among lanes whose acceptance cycles, in
  // one flood without an idle cycle, leave no gap of more than 2^k between neighbours taken modulo 2^(k+1).
  function automatic bit [STAMP_W-1:0] stamp_bits_seen(int offsets[$]);
    bit [STAMP_W-1:0] seen = '0;
    for (int k = 0; k < STAMP_W; k++) begin
      int residues[$];
      int widest;
      foreach (offsets[index])
        residues.push_back(offsets[index] % (2 << k));
      residues.sort();
      if (residues.size() == 0)
        continue;
      widest = residues[0] + (2 << k) - residues[residues.size() - 1];
      for (int index = 1; index < residues.size(); index++)
        if (residues[index] - residues[index - 1] > widest)
          widest = residues[index] - residues[index - 1];
      seen[k] = widest <= (1 << k);
    end
    return seen;
  endfunction

  // The end of a stamp flood in one slice: it took one lane in every cycle of the flood, and each entry's judged
  // lanes, given by their offsets into the flood, show both values of every stamp bit. Gives the entries that hold
  // judged lanes and the stamp bits with both values in every entry.
  function automatic void flood_coverage(string name, int slice, longint start, int length, int taken[longint],
                                         int offsets[TABLE_ENTRIES][$], output bit [TABLE_ENTRIES-1:0] entries,
                                         output bit [STAMP_W-1:0] every);
    string short = "";
    entries = '0;
    every = '1;
    for (longint when = start; when < start + length; when++)
      if (!taken.exists(when * NUM_SLICES + slice) || taken[when * NUM_SLICES + slice] != 1) begin
        fail($sformatf("%s: slice %0d did not take one lane in cycle %0d of the flood", name, slice, when - start));
        break;
      end
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      bit [STAMP_W-1:0] seen = stamp_bits_seen(offsets[entry]);
      entries[entry] = offsets[entry].size() != 0;
      every &= seen;
      if (seen != '1)
        short = {short, $sformatf(" %0d:%h", entry, seen)};
    end
    if (short != "")
      fail($sformatf("%s: slice %0d leaves stamp bits at one value in entries (entry:bits seen)%s", name, slice, short));
  endfunction

  // Every slice of the group takes one lane a cycle, and lanes NACKed in every second cycle at the start put aged
  // heads into ten of every AGE_LIMIT + 2 issue cycles, never two in a row. Each lane that loses its fresh cycle
  // to one must reach the bank exactly AGE_LIMIT + 8 cycles after its acceptance, and the fresh lane issued in the
  // cycle before shows that its flag was not set early. At this limit and bank latency the lanes rotate through
  // all 26 entries with stamps of both parities, and four slices can share the ports. Each entry must hold
  // checked lanes with both values of every stamp bit, so that its age compare is tried bit by bit.
  task automatic age_stamps(int first_slice, int slices);
    localparam int LIMIT = 19;
    localparam int LATENCY = 10;
    localparam int LENGTH = 700;
    localparam int FIRST_NACK = 12;
    localparam int CHAINS = (LIMIT + 2) / 2;
    longint start;
    longint last_fresh;
    int taken[longint];
    bit fresh_at[longint];
    int checked[NUM_SLICES];
    int offsets[NUM_SLICES][TABLE_ENTRIES][$];

    write_register(BACKOFF, 1);
    write_register(AGE_LIMIT, LIMIT);
    begin_probe(LATENCY);
    start = cycle + 8;
    for (int n = 0; n < LENGTH; n++)
      for (int slice = first_slice; slice < first_slice + slices; slice++) begin
        bit [ADDR_W-1:0] addr = fresh_addr(slice);
        if (n >= FIRST_NACK && n < FIRST_NACK + 2 * CHAINS && (n - FIRST_NACK) % 2 == 0)
          nack_left[addr] = 1;
        push_lane((slice + n) % NUM_PORTS, addr, start + n, 0, 1);
      end
    wait_answered(LENGTH + 2000);
    last_fresh = start + LENGTH - 1 + FRESH_SAMPLE;

    foreach (probe_lanes[index]) begin
      cas_lane lane = probe_lanes[index];
      int slice = slice_of(lane.addr);
      longint aged = lane.accepted + LIMIT + AGED_SAMPLE;
      longint due = lane.last_nack + RETRY_SAMPLE + 1 > aged ? lane.last_nack + RETRY_SAMPLE + 1 : aged;
      if (taken.exists(lane.accepted * NUM_SLICES + slice))
        taken[lane.accepted * NUM_SLICES + slice]++;
      else
        taken[lane.accepted * NUM_SLICES + slice] = 1;
      if (lane.nacks == 0 && lane.first_issue == lane.accepted + FRESH_SAMPLE)
        fresh_at[lane.first_issue * NUM_SLICES + slice] = 1;
      else if (lane.nacks == 0 && aged <= last_fresh && lane.first_issue != aged)
        fail($sformatf("age stamps: %s reached the bank %0d cycles after acceptance, expected %0d or %0d",
                       lane.name(), lane.first_issue - lane.accepted, FRESH_SAMPLE, LIMIT + AGED_SAMPLE));
      else if (lane.nacks != 0 && due <= last_fresh && lane.last_issue != due)
        fail($sformatf("age stamps: %s retried %0d cycles after acceptance, expected %0d",
                       lane.name(), lane.last_issue - lane.accepted, due - lane.accepted));
    end

    // a lane counts where it waited aged-eligible and a fresh lane took the cycle before its own
    foreach (probe_lanes[index]) begin
      cas_lane lane = probe_lanes[index];
      int slice = slice_of(lane.addr);
      longint aged = lane.accepted + LIMIT + AGED_SAMPLE;
      if (aged <= last_fresh && lane.last_issue == aged && lane.last_id < TABLE_ENTRIES
          && fresh_at.exists((aged - 1) * NUM_SLICES + slice)
          && (lane.nacks == 0 || lane.last_nack + RETRY_SAMPLE + 1 < aged)) begin
        checked[slice]++;
        offsets[slice][lane.last_id] = {offsets[slice][lane.last_id], int'(lane.accepted - start)};
      end
    end

    for (int slice = first_slice; slice < first_slice + slices; slice++) begin
      bit [TABLE_ENTRIES-1:0] entries;
      bit [STAMP_W-1:0] every;
      flood_coverage("age stamps", slice, start, LENGTH, taken, offsets[slice], entries, every);
      $display("age stamps slice %0d: %0d aged issues checked, entries %h, stamp bits %h with both values in every entry",
               slice, checked[slice], entries, every);
    end
    end_probe();
  endtask

  // Every slice of the group takes one lane a cycle, and every 5 to 13 cycles a lane repeats the address of a lane
  // LATENCY + 3 cycles before it, or LATENCY + 5 where that lane loses its fresh cycle. The first lane is answered at
  // the edge before the second one is aged, and at an AGE_LIMIT of 0 that is the edge after the second lane's table
  // cycle, so the second lane is promoted in the cycle in which it ages. It must reach the bank RETRY_SAMPLE + 1 cycles
  // after the answer, in the cycle of the fresh lane accepted at the answer. Each entry must hold such second lanes with
  // both values of every stamp bit. A successor compare with one stamp bit stuck then either ages the lane later or
  // matched before the lane was linked, and the lane is promoted young and waits behind the fresh lanes.
  // The limit is 0 because a flag set one cycle early is hidden by the cycle after a promotion, in which the new head is
  // not eligible, so stamp bit 0 stuck at 0 shows only in a lane linked after the compare would match.
  task automatic successor_stamps(int first_slice, int slices);
    localparam int LIMIT = 0;
    localparam int LATENCY = 19;
    localparam int LENGTH = 4800;
    localparam int LEAD = 40;
    localparam int HEAD_GAP = LATENCY + 3;
    localparam int SPACING = 5;
    localparam int FIRST_DRAW = 11;
    longint start;
    longint last_fresh;
    int taken[longint];
    bit late_at[longint];
    bit paired[int];
    bit lost_cycles[int];
    int head_of[int];
    int unsigned draw = FIRST_DRAW;
    bit [ADDR_W-1:0] pushed[NUM_SLICES][$];
    cas_lane first_of[bit [ADDR_W-1:0]];
    int checked[NUM_SLICES];
    int offsets[NUM_SLICES][TABLE_ENTRIES][$];

    // pair plan
    // From three cycles after a second lane up to the next one, the fresh lanes lose their cycle in every second
    // cycle, each to the one before it, and the next second lane's empty fresh cycle ends the run. A first lane
    // on a lost cycle reaches the bank two cycles late, so it is placed two cycles earlier.
    for (int second = LEAD, previous = -1; second < LENGTH; ) begin
      int head = -1;
      for (int gap = HEAD_GAP; gap <= HEAD_GAP + 2; gap += 2) begin
        int place = second - gap;
        bit lost = lost_cycles.exists(place) || (previous >= 0 && place >= previous + 3 && (place - previous - 3) % 2 == 0);
        if (head < 0 && !paired.exists(place) && lost == (gap != HEAD_GAP))
          head = place;
      end
      if (head < 0) begin
        second += 2;
        continue;
      end
      if (previous >= 0)
        for (int place = previous + 3; place < second; place += 2)
          lost_cycles[place] = 1;
      paired[head] = 1;
      paired[second] = 1;
      head_of[second] = head;
      previous = second;
      draw = draw * 69069 + 1;
      second += SPACING + 2 * int'(draw >> 30);
    end

    write_register(AGE_LIMIT, LIMIT);
    begin_probe(LATENCY);
    start = cycle + 8;
    for (int n = 0; n < LENGTH; n++)
      for (int slice = first_slice; slice < first_slice + slices; slice++) begin
        bit [ADDR_W-1:0] addr = head_of.exists(n) ? pushed[slice][head_of[n]] : fresh_addr(slice);
        pushed[slice] = {pushed[slice], addr};
        push_lane((slice + n) % NUM_PORTS, addr, start + n, 0, 1);
      end
    wait_answered(LENGTH + 2000);
    last_fresh = start + LENGTH - 1 + FRESH_SAMPLE;

    foreach (probe_lanes[index]) begin
      cas_lane lane = probe_lanes[index];
      int slice = slice_of(lane.addr);
      if (taken.exists(lane.accepted * NUM_SLICES + slice))
        taken[lane.accepted * NUM_SLICES + slice]++;
      else
        taken[lane.accepted * NUM_SLICES + slice] = 1;
      if (!first_of.exists(lane.addr)) begin
        first_of[lane.addr] = lane;
        if (lane.nacks == 0 && lane.first_issue == lane.accepted + LIMIT + AGED_SAMPLE)
          late_at[lane.accepted * NUM_SLICES + slice] = 1;
      end
    end

    // a second lane counts where it was promoted at its aging edge and a fresh lane lost that cycle to it
    foreach (probe_lanes[index]) begin
      cas_lane lane = probe_lanes[index];
      int slice = slice_of(lane.addr);
      longint answer;
      longint due;
      if (first_of[lane.addr].serial == lane.serial)
        continue;
      answer = answered_at.exists(first_of[lane.addr].serial) ? answered_at[first_of[lane.addr].serial] : -1;
      due = lane.accepted + LIMIT + AGED_SAMPLE;
      if (answer + RETRY_SAMPLE + 1 > due)
        due = answer + RETRY_SAMPLE + 1;
      if (answer < 0 || lane.nacks != 0 || due > last_fresh)
        continue;
      if (lane.first_issue != due) begin
        fail($sformatf("successor stamps: %s, promoted %0d cycles after its aging edge, reached the bank %0d cycles after its predecessor's answer, expected %0d",
                       lane.name(), answer + 1 - (lane.accepted + LIMIT + 4), lane.first_issue - answer, due - answer));
      end else begin
        checked[slice]++;
        if (answer + 1 == lane.accepted + LIMIT + 4 && late_at.exists(answer * NUM_SLICES + slice) && lane.last_id < TABLE_ENTRIES)
          offsets[slice][lane.last_id] = {offsets[slice][lane.last_id], int'(lane.accepted - start)};
      end
    end

    for (int slice = first_slice; slice < first_slice + slices; slice++) begin
      bit [TABLE_ENTRIES-1:0] entries;
      bit [STAMP_W-1:0] every;
      // the last two pairs are answered too close to the end of the flood to be judged
      if (checked[slice] < head_of.size() - 2)
        fail($sformatf("successor stamps: slice %0d judged %0d of %0d second lanes", slice, checked[slice], head_of.size()));
      flood_coverage("successor stamps", slice, start, LENGTH, taken, offsets[slice], entries, every);
      $display("successor stamps slice %0d: %0d of %0d second lanes judged, entries %h, stamp bits %h with both values in every entry",
               slice, checked[slice], head_of.size(), entries, every);
    end
    end_probe();
  endtask

  // Every slice takes one head an entry while the banks keep the returned credits, so that 24 heads spend the
  // credits and any further ones wait without one. Three of four issued heads are NACKed and wait, the others
  // retire, and younger heads then take the freed entries without a credit. When the credits come back the
  // heads must reach the bank oldest first, whatever entries they hold. The retiring heads are every fourth
  // from the given one.
  task automatic retry_order(int heads, int retiring);
    localparam int FREED = 4;
    localparam int YOUNGER = BANK_CREDITS / FREED;
    int waiting = heads - BANK_CREDITS / FREED + YOUNGER;
    bit [ADDR_W-1:0] addr;

    write_register(BACKOFF, 100);
    latency_min = 4;
    latency_max = 8;

    // a lone lane takes the spare entry left by earlier traffic, so that the heads fill the entries from 0 up
    for (int slice = 0; slice < NUM_SLICES; slice++)
      push_lane(slice % NUM_PORTS, fresh_addr(slice), 0);
    wait_answered(200);

    for (int bank = 0; bank < NUM_SLICES; bank++)
      credit_hold[bank] = 1;
    for (int lane = 0; lane < heads; lane++)
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        addr = fresh_addr(slice);
        if (lane < BANK_CREDITS && lane % FREED != retiring)
          nack_left[addr] = 1;
        push_lane(slice % NUM_PORTS, addr, 0);
      end
    idle(300);
    for (int lane = 0; lane < YOUNGER; lane++)
      for (int slice = 0; slice < NUM_SLICES; slice++)
        push_lane(slice % NUM_PORTS, fresh_addr(slice), 0);
    idle(100);

    for (int slice = 0; slice < NUM_SLICES; slice++)
      issue_log[slice] = {};
    log_issues = 1;
    for (int bank = 0; bank < NUM_SLICES; bank++)
      credit_hold[bank] = 0;
    wait_answered(1000);
    log_issues = 0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (issue_log[slice].size() != waiting)
        fail($sformatf("slice %0d issued %0d waiting heads when its credits returned, expected %0d", slice,
                       issue_log[slice].size(), waiting));
      for (int index = 1; index < issue_log[slice].size(); index++)
        if (issue_log[slice][index].serial < issue_log[slice][index - 1].serial) begin
          fail($sformatf("slice %0d issued %s (entry %0d) before the older %s (entry %0d)", slice,
                         issue_log[slice][index - 1].name(), issue_log[slice][index - 1].last_id,
                         issue_log[slice][index].name(), issue_log[slice][index].last_id));
          break;
        end
      issue_log[slice] = {};
    end
    latency_min = 1;
    latency_max = BANK_ROUND_TRIP;
  endtask

  // Every head of a full table is NACKed three times at a BACKOFF of 130, so that each entry counts 130, 255
  // and 255 cycles.
  task automatic long_backoff();
    localparam int NACKS = 3;
    localparam int LANES = 26;
    bit [ADDR_W-1:0] addr;

    write_register(BACKOFF, 130);
    latency_min = 2;
    latency_max = 12;
    for (int lane = 0; lane < LANES; lane++)
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        addr = fresh_addr(slice);
        nack_left[addr] = NACKS;
        push_lane((slice + lane) % NUM_PORTS, addr, 0);
      end
    wait_answered(2000);
    latency_min = 1;
    latency_max = BANK_ROUND_TRIP;
  endtask

  // a hot address with NACK storms
  task automatic run_hot_nack();
    localparam int HOT_SLICE = 6;
    bit [ADDR_W-1:0] hot;
    bit [ADDR_W-1:0] lone;

    power_up_reset();
    write_register(BACKOFF, 2);
    write_register(AGE_LIMIT, 12);

    hot = fresh_addr(HOT_SLICE);
    hot_addrs = {hot, addr_in_line(hot, hot[5:3] + 1), addr_in_line(hot, hot[5:3] + 2)};
    hot_pct = 35;
    match_pct = 70;
    nack_pct[HOT_SLICE] = 20;
    start_traffic(60);
    for (int storm = 0; storm < 3; storm++) begin
      storm_line = hot[ADDR_W-1:6];
      storm_until = cycle + 300;
      idle(420);
    end
    read_counters(HOT_SLICE);
    drain();
    match_pct = 50;

    // retries saturate at 15
    write_register(BACKOFF, 1);
    lone = fresh_addr(HOT_SLICE);
    nack_left[lone] = 18;
    push_lane(1, lone, 0);
    push_lane(2, lone, 0);
    push_lane(3, lone, 0);
    wait_answered(3000);

    // backoff saturates at 255 cycles
    write_register(BACKOFF, 80);
    lone = fresh_addr(HOT_SLICE);
    nack_left[lone] = 3;
    push_lane(0, lone, 0);
    push_lane(1, fresh_addr(HOT_SLICE), 0);
    wait_answered(3000);
    drain();
    read_counters(HOT_SLICE);

    retry_order(BANK_CREDITS, 1);
    retry_order(TABLE_ENTRIES, 2);
    long_backoff();
    for (int group = 0; group < 2; group++) begin
      age_flood(group == 0 ? 20 : 36, 0, 3, 500, 13 + group, 4);
      age_flood(group == 0 ? 20 : 36, 3, 3, 500, 13 + group, 4);
      age_flood(group == 0 ? 20 : 36, 6, 2, 500, 13 + group, 4);
    end
    aged_successors(0, 3, 300, 13);
    aged_successors(3, 3, 300, 13);
    aged_successors(6, 2, 300, 13);
    young_successors(0, 3, 500, 13);
    young_successors(3, 3, 500, 13);
    young_successors(6, 2, 500, 13);
    quiet_then_flood(0, 3);
    quiet_then_flood(3, 3);
    quiet_then_flood(6, 2);
    age_stamps(0, 4);
    age_stamps(4, 4);
    successor_stamps(0, 4);
    successor_stamps(4, 4);
    drain();
    for (int slice = 0; slice < NUM_SLICES; slice++)
      read(counter_addr(slice, 4));
  endtask

  // A core reset while every slice holds 64 lanes, then 128 lanes on 16 addresses for every slice, all NACKed:
  // each slice must take all 128, so no retry-queue index may be lost over the reset.
  task automatic queue_after_reset();
    localparam int HALF = QUEUE_DEPTH / 2;
    localparam int ADDRESSES = 16;
    bit [ADDR_W-1:0] addrs[NUM_SLICES][ADDRESSES];
    bit [31:0] data;
    bit [1:0] resp;
    bit done;

    write_register(BACKOFF, 4);
    latency_min = 4;
    latency_max = 8;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      nack_pct[slice] = 100;
      for (int index = 0; index < ADDRESSES; index++)
        addrs[slice][index] = fresh_addr(slice);
    end
    for (int lane = 0; lane < HALF; lane++)
      for (int slice = 0; slice < NUM_SLICES; slice++)
        push_lane(slice % NUM_PORTS, addrs[slice][lane % ADDRESSES], 0);
    idle(250);
    core_reset(CORE_RESET_EDGES, 0);
    idle(12);

    for (int slice = 0; slice < NUM_SLICES; slice++)
      for (int index = 0; index < ADDRESSES; index++)
        addrs[slice][index] = fresh_addr(slice);
    for (int lane = 0; lane < QUEUE_DEPTH; lane++)
      for (int slice = 0; slice < NUM_SLICES; slice++)
        push_lane(slice % NUM_PORTS, addrs[slice][lane % ADDRESSES], 0);
    idle(600);
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      read_register(counter_addr(slice, 0), data, resp, done);
      if (!done || resp != OKAY || data != QUEUE_DEPTH)
        fail($sformatf("slice %0d took %0d lanes after a core reset (response %b), expected %0d", slice, data, resp, QUEUE_DEPTH));
    end
    expect_counter_above(0, 7, 0);
    for (int slice = 0; slice < NUM_SLICES; slice++)
      nack_pct[slice] = 0;
    wait_answered(6000);
    latency_min = 1;
    latency_max = BANK_ROUND_TRIP;
  endtask

  // full table, then full retry queue
  task automatic run_full();
    localparam int FULL_SLICE = 4;
    bit [ADDR_W-1:0] addrs[16];

    power_up_reset();
    write_register(BACKOFF, 4);
    latency_min = 4;
    latency_max = 8;

    nack_pct[FULL_SLICE] = 100;
    for (int lane = 0; lane < 10; lane++)
      for (int port = 0; port < NUM_PORTS; port++)
        push_lane(port, fresh_addr(FULL_SLICE), 0);
    for (int port = 0; port < NUM_PORTS; port++)
      slice_mask[port] = ~(1 << FULL_SLICE);
    start_traffic(30);
    idle(500);
    expect_counter_above(FULL_SLICE, 6, 0);
    stop_traffic();
    nack_pct[FULL_SLICE] = 0;
    wait_answered(3000);

    foreach (addrs[index])
      addrs[index] = fresh_addr(FULL_SLICE);
    nack_pct[FULL_SLICE] = 100;
    for (int lane = 0; lane < 48; lane++)
      for (int port = 0; port < NUM_PORTS; port++)
        push_lane(port, addrs[(lane * NUM_PORTS + port) % 16], 0);
    idle(700);
    expect_counter_above(FULL_SLICE, 7, 0);
    nack_pct[FULL_SLICE] = 0;
    wait_answered(4000);
    drain();
    quiet_full_queue(FULL_SLICE);
    read_counters(FULL_SLICE);

    queue_after_reset();
    drain();
    table_after_reset();
    drain();
    table_room(0);
    table_room(4);
    idle(QUIET_CYCLES + 10);
    for (int slice = 0; slice < NUM_SLICES; slice++)
      read_counters(slice);
    past_band();
  endtask

  // A core reset while every table entry of every slice is in use and waits for a credit, neither in
  // flight nor in backoff, with its head aged; then lanes to the same addresses. An entry whose state
  // outlived the reset would still hold its address: the slice would issue a lane that no cluster sent,
  // or a new lane to that address would link behind a head that never completes.
  task automatic table_after_reset();
    localparam int TABLE_ENTRIES = 26;   // the table depth of a slice, as the specification states
    bit [ADDR_W-1:0] addrs[NUM_SLICES][TABLE_ENTRIES];
    bit [31:0] data;
    bit [1:0] resp;
    bit done;

    write_register(BACKOFF, 4);
    latency_min = 4;
    latency_max = 8;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      nack_pct[slice] = 100;
      for (int index = 0; index < TABLE_ENTRIES; index++)
        addrs[slice][index] = fresh_addr(slice);
    end
    for (int index = 0; index < TABLE_ENTRIES; index++)
      for (int slice = 0; slice < NUM_SLICES; slice++)
        push_lane((slice + index) % NUM_PORTS, addrs[slice][index], 0);
    idle(300);
    // the banks keep their credits, so that the last NACKs end the issues and the backoffs run out
    for (int bank = 0; bank < NUM_SLICES; bank++)
      credit_hold[bank] = 1;
    idle(400);
    for (int slice = 0; slice < NUM_SLICES; slice++)
      expect_counter_above(slice, 6, 0);
    core_reset(CORE_RESET_EDGES, 0);
    for (int bank = 0; bank < NUM_SLICES; bank++) begin
      credit_hold[bank] = 0;
      nack_pct[bank] = 0;
    end
    idle(12);

    for (int index = 0; index < TABLE_ENTRIES; index++)
      for (int slice = 0; slice < NUM_SLICES; slice++)
        push_lane((slice + index) % NUM_PORTS, addrs[slice][index], 0);
    wait_answered(3000);
    idle(QUIET_CYCLES + 10);
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      read_register(counter_addr(slice, 0), data, resp, done);
      if (!done || resp != OKAY || data != TABLE_ENTRIES)
        fail($sformatf("slice %0d took %0d lanes after a core reset with a full table (response %b), expected %0d",
                       slice, data, resp, TABLE_ENTRIES));
    end
    latency_min = 1;
    latency_max = BANK_ROUND_TRIP;
  endtask

  // waiting heads and the credits handed back one at a time
  localparam int ORDER_STEP = 14;
  cas_lane step_heads[NUM_SLICES][$];
  cas_lane step_issued[NUM_SLICES];
  int step_issues[NUM_SLICES];

  // per chain of the slice, its NACKed head or its oldest lane not yet issued, unless a lane is at the bank
  function automatic void waiting_heads(int slice, output cas_lane heads[$]);
    heads = {};
    foreach (model.chains[addr]) begin
      cas_chain chain = model.chains[addr];
      cas_lane head = chain.retry_head;
      if (slice_of(addr) != slice || chain.at_bank != null)
        continue;
      if (head == null)
        for (int port = 0; port < NUM_PORTS; port++)
          if (chain.waiting[port].size() != 0 && (head == null || chain.waiting[port][0].serial < head.serial))
            head = chain.waiting[port][0];
      if (head != null)
        heads.push_back(head);
    end
  endfunction

  function automatic cas_lane oldest_of(cas_lane heads[$]);
    cas_lane oldest = heads[0];
    foreach (heads[index])
      if (heads[index].serial < oldest.serial)
        oldest = heads[index];
    return oldest;
  endfunction

  function automatic string entries_of(cas_lane heads[$]);
    string text = "";
    foreach (heads[index])
      text = {text, $sformatf("%s%0d", index == 0 ? "" : " ", heads[index].last_id)};
    return text;
  endfunction

  // One credit goes to every slice that holds a waiting head, and each must spend it on exactly one of them.
  // Returns 0 when no slice has a head left.
  task automatic release_one(int cycles, output bit released);
    released = 0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      waiting_heads(slice, step_heads[slice]);
      step_issued[slice] = null;
      issue_log[slice] = {};
      released |= step_heads[slice].size() != 0;
    end
    if (!released)
      return;
    @(negedge core_clk);
    for (int slice = 0; slice < NUM_SLICES; slice++)
      if (step_heads[slice].size() != 0)
        credit_release[slice] = 1;
    idle(cycles);
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      step_issues[slice] = issue_log[slice].size();
      if (step_heads[slice].size() != 0 && step_issues[slice] != 1)
        fail($sformatf("slice %0d issued %0d lanes for one credit with %0d heads waiting", slice,
                       step_issues[slice], step_heads[slice].size()));
      else if (step_issues[slice] == 1)
        step_issued[slice] = issue_log[slice][0];
      issue_log[slice] = {};
    end
  endtask

  // Every slice takes lanes from one port, so that the port's order is the slice's order of acceptance. The
  // banks keep their credits and answer after 20 cycles. Of the first 24 lanes, which spend the credits, some
  // are NACKed once and stay, some retire and free their entries for later lanes, and the last ones leave
  // successors that are promoted with no credit left. Then new heads and successors of the waiting heads
  // follow. The pattern is rotated by slice, so that the entries hold their heads in a different order of age
  // in each slice. Once every backoff has ended, one credit at a time must go to the oldest waiting head, and
  // each issue that retires a head promotes its successor among the heads that still wait.
  task automatic order_shuffled();
    string first = "NRNNRNRRNNRNRNNR";
    string last = "HNHRHNHN";
    string later = "WTWTWWTWTWTWWTWT";
    bit [ADDR_W-1:0] chains[NUM_SLICES][$];
    int linked[NUM_SLICES];
    cas_lane expected[NUM_SLICES][$];
    cas_lane taken[NUM_SLICES][$];
    bit released = 1;

    write_register(BACKOFF, 64);
    latency_min = BANK_ROUND_TRIP;
    latency_max = BANK_ROUND_TRIP;
    for (int bank = 0; bank < NUM_SLICES; bank++)
      credit_hold[bank] = 1;

    for (int position = 0; position < first.len() + last.len() + later.len(); position++)
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        int port = slice % NUM_PORTS;
        bit [ADDR_W-1:0] addr = fresh_addr(slice);
        byte kind = position < first.len() ? first[(position + 5 * slice) % first.len()]
                  : position < first.len() + last.len() ? last[position - first.len()]
                  : later[position - first.len() - last.len()];
        if (kind == "T")
          addr = chains[slice][(5 * linked[slice]++ + 1) % chains[slice].size()];
        else if (kind != "R")
          chains[slice] = {chains[slice], addr};
        if (kind == "N")
          nack_left[addr] = 1;
        push_lane(port, addr, 0);
        if (kind == "H")
          push_lane(port, addr, 0);
      end
    wait_taken(1000);
    idle(100);
    expect_no_credit();

    latency_min = 4;
    latency_max = 4;
    log_issues = 1;
    for (int step = 0; step < 100 && released; step++) begin
      release_one(ORDER_STEP, released);
      for (int slice = 0; slice < NUM_SLICES; slice++)
        if (step_issued[slice] != null) begin
          expected[slice] = {expected[slice], oldest_of(step_heads[slice])};
          taken[slice] = {taken[slice], step_issued[slice]};
        end
    end
    // the banks keep the credits for the next case
    log_issues = 0;
    wait_answered(500);

    for (int slice = 0; slice < NUM_SLICES; slice++)
      for (int step = 0; step < taken[slice].size(); step++)
        if (taken[slice][step] != expected[slice][step]) begin
          fail($sformatf("order check: slice %0d spent credit %0d on %s in entry %0d, while the older %s waited in entry %0d",
                         slice, step, taken[slice][step].name(), taken[slice][step].last_id,
                         expected[slice][step].name(), expected[slice][step].last_id));
          break;
        end
    latency_min = 1;
    latency_max = BANK_ROUND_TRIP;
  endtask

  // Without credits, six lone heads take the low entries, then a head A gets a successor S. The lone heads go first and
  // free their entries, six lanes then link behind a second chain's head and take the retry-queue indexes that the
  // lone heads freed, and X and Y follow as new heads 250 and 580 busy cycles after S, Y in one of the freed low
  // entries. When A retires, S is the oldest of the three by acceptance, although Y's stamp lies more than 511 ahead
  // of its own, so S must be picked whatever entries the three hold. The second chain of 27 lanes, older than S, X
  // and Y, is at the bank during that pick. Its lanes hold the low retry-queue indexes, so that the three heads read
  // the macros above index 15.
  task automatic order_wrapped();
    localparam int LONE_HEADS = 6;
    localparam int SECOND_LANES = 21;
    localparam int X_AFTER = 250;
    localparam int Y_AFTER = 580;
    localparam int WRAPPED_STEP = LONE_HEADS + 2;
    bit [ADDR_W-1:0] head_addr;
    bit [ADDR_W-1:0] second_addr[NUM_SLICES];
    longint linked;
    bit released;
    cas_lane wrapped[NUM_SLICES][$];
    cas_lane taken[NUM_SLICES];

    latency_min = 4;
    latency_max = 4;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      head_addr = fresh_addr(slice);
      second_addr[slice] = fresh_addr(slice);
      repeat (LONE_HEADS)
        push_lane(slice % NUM_PORTS, fresh_addr(slice), 0);
      push_lane(slice % NUM_PORTS, head_addr, 0);
      repeat (SECOND_LANES)
        push_lane(slice % NUM_PORTS, second_addr[slice], 0);
      push_lane(slice % NUM_PORTS, head_addr, 0);
    end
    wait_taken(500);
    linked = cycle;
    idle(8);
    expect_no_credit();

    log_issues = 1;
    for (int step = 0; step <= WRAPPED_STEP; step++) begin
      // the new heads once the lone heads have freed their entries
      if (step == LONE_HEADS) begin
        for (int slice = 0; slice < NUM_SLICES; slice++)
          repeat (LONE_HEADS)
            push_lane(slice % NUM_PORTS, second_addr[slice], 0);
        for (int slice = 0; slice < NUM_SLICES; slice++)
          push_lane(slice % NUM_PORTS, fresh_addr(slice), linked + X_AFTER);
        for (int slice = 0; slice < NUM_SLICES; slice++)
          push_lane(slice % NUM_PORTS, fresh_addr(slice), linked + Y_AFTER);
        wait_taken(Y_AFTER + 500);
        idle(8);
        expect_no_credit();
      end
      // the second chain's head stays at the bank through the next pick
      if (step == WRAPPED_STEP - 1) begin
        latency_min = BANK_ROUND_TRIP;
        latency_max = BANK_ROUND_TRIP;
      end
      release_one(step == WRAPPED_STEP - 1 ? 8 : ORDER_STEP, released);
      latency_min = 4;
      latency_max = 4;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        if (step == WRAPPED_STEP) begin
          wrapped[slice] = step_heads[slice];
          taken[slice] = step_issued[slice];
          if (step_heads[slice].size() != 3)
            fail($sformatf("order check: slice %0d holds %0d waiting heads for the wrapped pick, expected 3",
                           slice, step_heads[slice].size()));
        end else if (step_issued[slice] != null && step_issued[slice] != oldest_of(step_heads[slice])) begin
          fail($sformatf("order check: slice %0d spent credit %0d on %s in entry %0d, while the older %s waited",
                         slice, step, step_issued[slice].name(), step_issued[slice].last_id,
                         oldest_of(step_heads[slice]).name()));
        end
      end
    end
    log_issues = 0;
    for (int bank = 0; bank < NUM_SLICES; bank++) begin
      credit_hold[bank] = 0;
      credit_release[bank] = 0;
    end
    wait_answered(500);

    // the heads' entries come from their issues, so they are judged once all have been at the bank
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      cas_lane oldest;
      int lowest;
      if (wrapped[slice].size() == 0)
        continue;
      oldest = oldest_of(wrapped[slice]);
      lowest = oldest.last_id;
      for (int index = 0; index < wrapped[slice].size(); index++)
        if (wrapped[slice][index].last_id < lowest)
          lowest = wrapped[slice][index].last_id;
      if (lowest == oldest.last_id)
        fail($sformatf("order check: in slice %0d the oldest waiting head %s holds the lowest of the entries %s, so the wrapped pick tells nothing",
                       slice, oldest.name(), entries_of(wrapped[slice])));
      if (taken[slice] != null && taken[slice] != oldest)
        fail($sformatf("order check: slice %0d spent the credit on %s in entry %0d, while the oldest waiting head %s in entry %0d was due (heads in entries %s)",
                       slice, taken[slice].name(), taken[slice].last_id, oldest.name(), oldest.last_id,
                       entries_of(wrapped[slice])));
    end
    latency_min = 1;
    latency_max = BANK_ROUND_TRIP;
  endtask

  // promoted successors against every pair of entries
  localparam int PROMOTED_ROUNDS = 7;
  localparam int PROMOTED_SETTLE = 12;
  localparam int PROMOTED_WAIT = 400;

  // entry at a position of one row of a row-complete Latin square (0, 1, 25, 2, 24 and so on, plus the row):
  // over the 26 rows, every ordered pair of entries is adjacent exactly once
  function automatic int square_entry(int row, int position);
    int step = (position + 1) / 2;
    return ((position % 2 == 1 ? step : TABLE_ENTRIES - step) + row) % TABLE_ENTRIES;
  endfunction

  // Every slice gets one credit for each of its waiting heads, back to back, and must spend them oldest first.
  task automatic stream_heads(string group, int row[NUM_SLICES], inout int checked[NUM_SLICES],
                              output bit entry_order[NUM_SLICES]);
    cas_lane heads[NUM_SLICES][$];
    cas_lane sorted[$];
    longint start;
    bit done;

    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      waiting_heads(slice, heads[slice]);
      sorted = heads[slice];
      sorted.sort(lane) with (lane.serial);
      heads[slice] = sorted;
      issue_log[slice] = {};
    end
    log_issues = 1;
    @(negedge core_clk);
    for (int slice = 0; slice < NUM_SLICES; slice++)
      credit_release[slice] = heads[slice].size();
    start = cycle;
    do begin
      @(posedge core_clk);
      done = 1;
      for (int slice = 0; slice < NUM_SLICES; slice++)
        done &= issue_log[slice].size() >= heads[slice].size();
    end while (!done && cycle - start < PROMOTED_WAIT);
    idle(PROMOTED_SETTLE);
    log_issues = 0;

    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      entry_order[slice] = 1;
      if (issue_log[slice].size() != heads[slice].size())
        fail($sformatf("promoted order: slice %0d row %0d issued %0d of its %0d waiting %s for as many credits",
                       slice, row[slice], issue_log[slice].size(), heads[slice].size(), group));
      for (int step = 0; step < issue_log[slice].size(); step++) begin
        cas_lane issued = issue_log[slice][step];
        entry_order[slice] &= issued.last_id == step;
        if (step < heads[slice].size() && issued != heads[slice][step]) begin
          cas_lane older = heads[slice][step];
          string place = older.last_id < 0 ? "" : $sformatf(" in entry %0d", older.last_id);
          fail($sformatf("promoted order: slice %0d row %0d spent credit %0d of the %s on %s in entry %0d, while the older %s waited%s",
                         slice, row[slice], step, group, issued.name(), issued.last_id, older.name(), place));
          break;
        end
      end
      checked[slice] += heads[slice].size();
      issue_log[slice] = {};
    end
  endtask

  // Every slice fills its 26 table entries with chains of two or three lanes from one port, so that the port's
  // order is the slice's order of acceptance. The heads take the entries from 0 up and go first, so that each
  // successor is promoted while every lower entry already holds a promoted head. In an upward trial the
  // successors arrive in the order of one row of the square. In a downward trial they arrive from entry 25
  // down, so that they promote the third lanes from entry 25 down, and the third lanes follow the row. Two
  // heads adjacent in age leave no head between them, so a wrong order bit for their pair shows as the younger
  // one issued first. The 26 rows of each kind make every ordered pair of entries adjacent once, with the pair's
  // bit written when the higher entry settles (upward) or the lower one (downward).
  task automatic promoted_order();
    localparam int TRIALS = 2 * TABLE_ENTRIES;
    bit [ADDR_W-1:0] heads[NUM_SLICES][TABLE_ENTRIES];
    int row[NUM_SLICES];
    int lanes[NUM_SLICES];
    int checked[NUM_SLICES];
    bit spare_low[NUM_SLICES];
    bit downward;
    bit head_order[NUM_SLICES];
    bit entry_order[NUM_SLICES];

    latency_min = 4;
    latency_max = 4;
    for (int bank = 0; bank < NUM_SLICES; bank++)
      credit_hold[bank] = 1;
    for (int lane = 0; lane < BANK_CREDITS; lane++)
      for (int slice = 0; slice < NUM_SLICES; slice++)
        push_lane(slice % NUM_PORTS, fresh_addr(slice), 0);
    wait_answered(500);
    idle(8);
    expect_no_credit();

    for (int round = 0; round < PROMOTED_ROUNDS; round++) begin
      downward = 0;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        int trial = slice + NUM_SLICES * round;
        row[slice] = trial % TABLE_ENTRIES;
        lanes[slice] = trial < TABLE_ENTRIES ? 2 : trial < TRIALS ? 3 : 0;
        downward |= lanes[slice] == 3;
        spare_low[slice] = lanes[slice] == 0;
        checked[slice] = 0;
      end

      // a lone lane takes the spare entry, and one that took entry 0 is followed by another
      for (int attempt = 0; attempt < 2; attempt++) begin
        for (int slice = 0; slice < NUM_SLICES; slice++)
          issue_log[slice] = {};
        log_issues = 1;
        @(negedge core_clk);
        for (int slice = 0; slice < NUM_SLICES; slice++)
          if (!spare_low[slice]) begin
            credit_release[slice] = 1;
            push_lane(slice % NUM_PORTS, fresh_addr(slice), 0);
          end
        wait_answered(200);
        log_issues = 0;
        for (int slice = 0; slice < NUM_SLICES; slice++)
          spare_low[slice] |= issue_log[slice].size() == 1 && issue_log[slice][0].last_id != 0;
      end

      for (int entry = 0; entry < TABLE_ENTRIES; entry++)
        for (int slice = 0; slice < NUM_SLICES; slice++)
          if (lanes[slice] != 0) begin
            heads[slice][entry] = fresh_addr(slice);
            push_lane(slice % NUM_PORTS, heads[slice][entry], 0);
          end
      for (int position = 0; position < TABLE_ENTRIES; position++)
        for (int slice = 0; slice < NUM_SLICES; slice++)
          if (lanes[slice] == 2)
            push_lane(slice % NUM_PORTS, heads[slice][square_entry(row[slice], position)], 0);
          else if (lanes[slice] == 3)
            push_lane(slice % NUM_PORTS, heads[slice][TABLE_ENTRIES - 1 - position], 0);
      for (int position = 0; position < TABLE_ENTRIES; position++)
        for (int slice = 0; slice < NUM_SLICES; slice++)
          if (lanes[slice] == 3)
            push_lane(slice % NUM_PORTS, heads[slice][square_entry(row[slice], position)], 0);
      wait_taken(800);
      idle(PROMOTED_SETTLE);
      expect_no_credit();

      stream_heads("heads", row, checked, head_order);
      stream_heads("successors", row, checked, entry_order);
      if (downward)
        stream_heads("third lanes", row, checked, entry_order);
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        string kind = lanes[slice] == 2 ? "upward" : "downward";
        if (lanes[slice] != 0 && !head_order[slice])
          fail($sformatf("promoted order: slice %0d row %0d placed its heads out of entry order, so the trial misses its pairs",
                         slice, row[slice]));
        else if (lanes[slice] != 0)
          $display("promoted order slice %0d row %0d %s: %0d issues checked, heads in entries 0 to 25", slice,
                   row[slice], kind, checked[slice]);
      end
    end

    for (int bank = 0; bank < NUM_SLICES; bank++) begin
      credit_hold[bank] = 0;
      credit_release[bank] = 0;
    end
    wait_answered(500);
    latency_min = 1;
    latency_max = BANK_ROUND_TRIP;
  endtask

  function automatic void expect_no_credit();
    for (int slice = 0; slice < NUM_SLICES; slice++)
      if (slice_credits[slice] != 0)
        fail($sformatf("order check: slice %0d holds %0d credits after the set-up, expected none", slice, slice_credits[slice]));
  endfunction

  // the lanes of every script taken by their ports
  task automatic wait_taken(int limit);
    longint start = cycle;
    while (scripted() != 0 && cycle - start < limit)
      @(posedge core_clk);
    if (scripted() != 0)
      fail($sformatf("%0d scripted lanes not taken after %0d cycles", scripted(), limit));
  endtask

  // Every slice of the group fills all but one of its table entries with heads that wait out a long backoff,
  // and the head that took entry 10 retires, so that the table holds a spare entry and one more free entry.
  // All four ports then offer lanes that link behind the waiting heads, and the ingress must count its head
  // as leaving. Two new addresses then take the two free entries as fresh lanes, and a third waits in the
  // table stage until the first of them retires.
  task automatic table_room(int first_slice);
    localparam int FILLERS = TABLE_ENTRIES - 1;
    localparam int RETIRING = 10;
    localparam int BASE = 250;
    localparam int BURST = 6;
    localparam int WINDOW = 12;
    // four port queues hold seven lanes and the ingress four, and the table takes one lane a cycle from the
    // second edge of the burst, so that by edge k of the burst (k >= 4) the ports have handed over k + 10 lanes
    localparam int HELD = 10;
    // the waiting lane allocates the entry at R + 3 and is sent as a fresh lane
    localparam int FREED_SAMPLE = 6;
    bit [ADDR_W-1:0] fillers[NUM_PORTS][FILLERS];
    bit [ADDR_W-1:0] news[NUM_PORTS][3];
    cas_lane found[bit [ADDR_W-1:0]];
    longint start;
    longint first;
    int taken;
    int slot;

    write_register(BACKOFF, BASE);
    begin_probe(BANK_ROUND_TRIP);

    // a lone lane first takes the spare entry left by earlier traffic, so that the heads fill the entries from 0 up
    for (int port = 0; port < NUM_PORTS; port++)
      push_lane(port, fresh_addr(first_slice + port), 0);
    wait_answered(200);

    start = cycle + 4;
    for (int lane = 0; lane < FILLERS; lane++)
      for (int port = 0; port < NUM_PORTS; port++) begin
        fillers[port][lane] = fresh_addr(first_slice + port);
        if (lane != RETIRING)
          nack_left[fillers[port][lane]] = 1;
        push_lane(port, fillers[port][lane], start + lane);
      end
    idle(FILLERS + FRESH_SAMPLE + BANK_ROUND_TRIP + 12);

    // lanes that link behind the waiting heads, from all four ports at once
    for (int target = 0; target < NUM_PORTS; target++) begin
      probe_lanes.delete();
      start = cycle + 2;
      slot = 0;
      for (int lane = 0; lane < BURST; lane++)
        for (int port = 0; port < NUM_PORTS; port++) begin
          if (slot == RETIRING)
            slot++;
          push_lane(port, fillers[target][slot], start, 0, 1);
          slot = (slot + 1) % FILLERS;
        end
      idle(BURST * NUM_PORTS + 8);
      first = cycle;
      foreach (probe_lanes[index])
        if (probe_lanes[index].accepted < first)
          first = probe_lanes[index].accepted;
      taken = 0;
      foreach (probe_lanes[index])
        if (probe_lanes[index].accepted <= first + WINDOW)
          taken++;
      if (probe_lanes.size() != BURST * NUM_PORTS || taken != WINDOW + HELD)
        fail($sformatf("slice %0d with a spare and a free entry took %0d lanes by edge %0d of a burst from four ports, expected %0d",
                       first_slice + target, taken, WINDOW, WINDOW + HELD));
    end

    // two new addresses take the free entries, and a third waits for the first of them
    probe_lanes.delete();
    start = cycle + 2;
    for (int port = 0; port < NUM_PORTS; port++)
      for (int lane = 0; lane < 3; lane++) begin
        news[port][lane] = fresh_addr(first_slice + port);
        push_lane(port, news[port][lane], start + 3 * lane, 0, 1);
      end
    idle(3 * 3 + FRESH_SAMPLE + BANK_ROUND_TRIP + FREED_SAMPLE + 8);
    foreach (probe_lanes[index])
      found[probe_lanes[index].addr] = probe_lanes[index];
    for (int port = 0; port < NUM_PORTS; port++) begin
      cas_lane lane;
      longint answer;
      if (!found.exists(news[port][0]) || !found.exists(news[port][1]) || !found.exists(news[port][2])) begin
        fail($sformatf("slice %0d did not take three new addresses after its table filled", first_slice + port));
        continue;
      end
      for (int index = 0; index < 2; index++) begin
        lane = found[news[port][index]];
        if (lane.first_issue != lane.accepted + FRESH_SAMPLE)
          fail($sformatf("%s, a new address with %0d table entries busy, reached the bank %0d cycles after acceptance, expected %0d",
                         lane.name(), FILLERS - 1 + index, lane.first_issue - lane.accepted, FRESH_SAMPLE));
      end
      lane = found[news[port][2]];
      if (!answered_at.exists(found[news[port][0]].serial)) begin
        fail($sformatf("%s, the first new address of slice %0d, was not answered in time", found[news[port][0]].name(),
                       first_slice + port));
        continue;
      end
      answer = answered_at[found[news[port][0]].serial];
      if (lane.first_issue != answer + FREED_SAMPLE)
        fail($sformatf("%s, a new address with every table entry busy, reached the bank %0d cycles after the first entry was answered, expected %0d",
                       lane.name(), lane.first_issue - answer, FREED_SAMPLE));
    end

    wait_answered(BASE + 1000);
    end_probe();
  endtask

  // The first lane of every address in every table entry is NACKed once, with an odd backoff, after the second
  // lane has linked behind it. When it retires, the second lane is the only lane left.
  task automatic odd_backoff_pairs(int first_slice);
    localparam int BASE = 41;
    localparam int LATENCY = 8;
    bit [ADDR_W-1:0] addr;
    longint start;

    write_register(BACKOFF, BASE);
    write_register(AGE_LIMIT, 255);
    begin_probe(LATENCY);
    start = cycle + 4;
    for (int lane = 0; lane < TABLE_ENTRIES; lane++)
      for (int port = 0; port < NUM_PORTS; port++) begin
        addr = fresh_addr(first_slice + port);
        nack_left[addr] = 1;
        push_lane(port, addr, start + 2 * lane);
        push_lane(port, addr, start + 2 * lane + 1);
      end
    wait_answered(2000);
    write_register(AGE_LIMIT, 64);
    end_probe();
  endtask

  // Every slice of the group takes exactly one lane a cycle, and every 29 to 45 cycles a lane repeats the
  // address of the lane before it. The second lane is promoted long before it is aged, and with a fresh lane in
  // every cycle it must wait until it is aged and reach the bank AGE_LIMIT + 8 cycles after its acceptance.
  task automatic young_successors(int first_slice, int slices, int length, int latency);
    localparam int LIMIT = 20;
    localparam int PAIR_SPACING = LIMIT + 9;
    longint start;
    longint last_fresh;
    int checked[NUM_SLICES];
    bit [(1 << ID_W) - 1:0] entries[NUM_SLICES];
    cas_lane first_of[bit [ADDR_W-1:0]];
    int pairs;

    write_register(AGE_LIMIT, LIMIT);
    begin_probe(latency);
    start = cycle + 8;
    pairs = push_pair_flood(first_slice, slices, length, start, LIMIT, PAIR_SPACING, 9, 17);
    wait_answered(length + 2000);
    last_fresh = start + length - 1 + FRESH_SAMPLE;

    foreach (probe_lanes[index]) begin
      cas_lane lane = probe_lanes[index];
      int slice = slice_of(lane.addr);
      longint answer;
      longint due = lane.accepted + LIMIT + AGED_SAMPLE;
      if (!first_of.exists(lane.addr)) begin
        first_of[lane.addr] = lane;
        continue;
      end
      answer = answered_at.exists(first_of[lane.addr].serial) ? answered_at[first_of[lane.addr].serial] : -1;
      if (answer < 0 || lane.nacks != 0 || answer + RETRY_SAMPLE + 1 >= due || due > last_fresh)
        continue;
      if (lane.first_issue != due) begin
        fail($sformatf("age limit %0d: successor %s, promoted before it was aged, reached the bank %0d cycles after acceptance, expected %0d",
                       LIMIT, lane.name(), lane.first_issue - lane.accepted, LIMIT + AGED_SAMPLE));
      end else begin
        checked[slice]++;
        entries[slice][lane.last_id] = 1;
      end
    end

    for (int slice = first_slice; slice < first_slice + slices; slice++) begin
      // the last two pairs are answered too close to the end of the flood to be judged
      if (checked[slice] < pairs - 2)
        fail($sformatf("young successors: slice %0d issued %0d of %0d successors when aged", slice, checked[slice], pairs));
      $display("young successors slice %0d: %0d checked, entries %h", slice, checked[slice], entries[slice]);
    end
    end_probe();
  endtask

  // heads that waited 512 busy cycles and more
  localparam int LONGEST_BACKOFF = 255;
  localparam int SUCCESSOR_SAMPLE = RETRY_SAMPLE + 1;

  task automatic wait_cycle(longint when);
    while (cycle < when)
      @(negedge core_clk);
  endtask

  // The bank answers every attempt of each head in addrs a fixed number of cycles after it samples it, the last one
  // after its own number. A head whose backoff ends after it is aged retries exactly RETRY_SAMPLE + b cycles after
  // its NACK, so the attempts are known in advance. Each plan is set after the attempt before it was sampled,
  // because the bank takes a planned answer by address.
  task automatic answer_heads(bit [ADDR_W-1:0] addrs[$], longint first, int attempts, int late, int last);
    for (int attempt = 0; attempt < attempts; attempt++) begin
      longint sample = first + attempt * (late + RETRY_SAMPLE + LONGEST_BACKOFF);
      wait_cycle(sample - 2);
      foreach (addrs[index])
        answer_when[addrs[index]] = sample + (attempt == attempts - 1 ? last : late);
    end
  endtask

  task automatic hold_credits(int first_slice, int slices, longint from, longint to);
    wait_cycle(from);
    for (int slice = first_slice; slice < first_slice + slices; slice++)
      credit_hold[slice] = 1;
    wait_cycle(to);
    for (int slice = first_slice; slice < first_slice + slices; slice++)
      credit_hold[slice] = 0;
  endtask

  // one lane a cycle to a new address into each slice of the group, accepted from cycle first to cycle last
  function automatic void age_order_flood(int first_slice, int slices, longint first, longint last);
    for (longint when = first; when <= last; when++)
      for (int slice = first_slice; slice < first_slice + slices; slice++)
        push_lane(int'((slice + when) % NUM_PORTS), fresh_addr(slice), when, 0, 1);
  endfunction

  // the probe lanes of one address, in the order of acceptance
  function automatic void lanes_of(bit [ADDR_W-1:0] addr, output cas_lane lanes[$]);
    lanes = {};
    foreach (probe_lanes[index])
      if (probe_lanes[index].addr == addr)
        lanes.push_back(probe_lanes[index]);
    lanes.sort(lane) with (lane.serial);
  endfunction

  // one chain of lanes to a new address in each slice of the group, accepted one a cycle from start, whose head
  // the bank NACKs nacks times at the longest backoff
  task automatic hot_chains(int first_slice, int slices, int limit, int nacks, int lanes, output longint start,
                            output bit [ADDR_W-1:0] addrs[$]);
    write_register(AGE_LIMIT, limit);
    write_register(BACKOFF, LONGEST_BACKOFF);
    begin_probe(2);
    start = cycle + 8;
    addrs = {};
    for (int slice = first_slice; slice < first_slice + slices; slice++) begin
      bit [ADDR_W-1:0] addr = fresh_addr(slice);
      addrs.push_back(addr);
      nack_left[addr] = nacks;
      for (int lane = 0; lane < lanes; lane++)
        push_lane(slice % NUM_PORTS, addr, start + lane, 0, 1);
    end
  endtask

  // In every slice of the group a head H and its successor P arrive from one port in consecutive cycles. The bank
  // answers H 20 cycles after each attempt, three times with a NACK, so that P has waited about 860 busy cycles when
  // H's success is sampled at R. From 300 cycles before R a lane to a new address arrives in every cycle, and the bank
  // keeps its credits for 30 cycles that end 4 cycles before R, so that some of those lanes lose their issue cycle and
  // wait as young retry heads. P, aged long before, must reach the bank at exactly R+6, ahead of them and of the fresh
  // lanes.
  task automatic successor_behind_young_heads(int first_slice, int slices, int limit = 100, int nacks = 3);
    localparam int LATE = 20;
    localparam int FLOOD_LEAD = 300;
    localparam int FLOOD_TAIL = 40;
    localparam int HOLD = 30;
    localparam int HOLD_END = 4;
    bit [ADDR_W-1:0] addrs[$];
    longint start;
    longint success;

    hot_chains(first_slice, slices, limit, nacks, 2, start, addrs);
    success = start + FRESH_SAMPLE + nacks * (LATE + RETRY_SAMPLE + LONGEST_BACKOFF) + LATE;
    age_order_flood(first_slice, slices, success - FLOOD_LEAD, success + FLOOD_TAIL);
    fork
      answer_heads(addrs, start + FRESH_SAMPLE, nacks + 1, LATE, LATE);
      hold_credits(first_slice, slices, success - HOLD_END - HOLD, success - HOLD_END);
    join
    wait_answered(FLOOD_LEAD + 1000);

    foreach (addrs[index]) begin
      int slice = first_slice + index;
      int young = 0;
      cas_lane chain[$];
      cas_lane head;
      cas_lane successor;
      longint answer;
      lanes_of(addrs[index], chain);
      if (chain.size() != 2 || !answered_at.exists(chain[0].serial)) begin
        fail($sformatf("age order: slice %0d did not answer its head and successor", slice));
        continue;
      end
      head = chain[0];
      successor = chain[1];
      answer = answered_at[head.serial];
      if (answer != success)
        fail($sformatf("age order: %s was answered at cycle %0d, expected %0d", head.name(), answer, success));
      foreach (probe_lanes[other])
        if (slice_of(probe_lanes[other].addr) == slice && probe_lanes[other].addr != addrs[index]
            && probe_lanes[other].accepted <= answer && probe_lanes[other].first_issue > answer + SUCCESSOR_SAMPLE
            && probe_lanes[other].accepted + limit + AGED_SAMPLE > answer + SUCCESSOR_SAMPLE)
          young++;
      if (young == 0)
        fail($sformatf("age order: slice %0d held no young retry head when %s was promoted", slice, successor.name()));
      if (successor.first_issue != answer + SUCCESSOR_SAMPLE)
        fail($sformatf("age order: %s, promoted after %0d busy cycles beside %0d young retry heads, reached the bank at R+%0d, expected R+%0d",
                       successor.name(), answer + 1 - (successor.accepted + 3), young, successor.first_issue - answer,
                       SUCCESSOR_SAMPLE));
      $display("age order successor slice %0d: waited %0d cycles, %0d young retry heads, bank sample at R+%0d",
               slice, answer + 1 - (successor.accepted + 3), young, successor.first_issue - answer);
    end
    end_probe();
  endtask

  // a port that takes no response: five lanes hold its places at the top from edge at, and lanes hold all its
  // slots in every slice from the given number of cycles later
  task automatic hold_port_slots(int port, longint at, int later);
    localparam int TOP_PLACES = 5;
    rsp_ready_pct[port] = 0;
    for (int lane = 0; lane < TOP_PLACES; lane++)
      push_lane(port, fresh_addr(NUM_SLICES - 1), at);
    for (int lane = 0; lane < EGRESS_PORT_LIMIT; lane++)
      for (int slice = 0; slice < NUM_SLICES; slice++)
        push_lane(port, fresh_addr(slice), at + later);
  endtask

  // In every slice a head H of port 0 is NACKed three times while its successor P of port 1 waits behind it. Port 1
  // stops taking responses, five of its lanes fill its places at the top and 16 more its slots in every slice. A head
  // Q of port 1 arrives 635 cycles after P and cannot issue. When H retires, P has waited about 790 busy cycles, and
  // both wait for a slot of port 1. Once the port takes responses again, P must reach the bank before Q.
  task automatic successor_behind_full_port();
    localparam int LIMIT = 100;
    localparam int NACKS = 3;
    localparam int HEAD_PORT = 0;
    localparam int FULL_PORT = 1;
    localparam int Q_AFTER = 635;
    localparam int FILL_AT = 12;
    localparam int REOPEN_AFTER = 20;
    bit [ADDR_W-1:0] head_addr[NUM_SLICES];
    bit [ADDR_W-1:0] later_addr[NUM_SLICES];
    longint start;
    longint reopen;

    write_register(AGE_LIMIT, LIMIT);
    write_register(BACKOFF, LONGEST_BACKOFF);
    begin_probe(2);
    start = cycle + 8;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      head_addr[slice] = fresh_addr(slice);
      later_addr[slice] = fresh_addr(slice);
      nack_left[head_addr[slice]] = NACKS;
      push_lane(HEAD_PORT, head_addr[slice], start + slice, 0, 1);
      push_lane(FULL_PORT, head_addr[slice], start + slice + 1, 0, 1);
    end
    hold_port_slots(FULL_PORT, start + FILL_AT, FILL_AT);
    for (int slice = 0; slice < NUM_SLICES; slice++)
      push_lane(FULL_PORT, later_addr[slice], start + slice + 1 + Q_AFTER, 0, 1);

    reopen = start + NUM_SLICES + FRESH_SAMPLE + NACKS * (2 + RETRY_SAMPLE + LONGEST_BACKOFF) + 2 + REOPEN_AFTER;
    wait_cycle(reopen);
    rsp_ready_pct[FULL_PORT] = 100;
    wait_answered(2000);

    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      cas_lane chain[$];
      cas_lane later[$];
      cas_lane successor;
      longint answer;
      lanes_of(head_addr[slice], chain);
      lanes_of(later_addr[slice], later);
      if (chain.size() != 2 || later.size() != 1 || !answered_at.exists(chain[0].serial)) begin
        fail($sformatf("age order: slice %0d did not take its head, successor and later head", slice));
        continue;
      end
      successor = chain[1];
      answer = answered_at[chain[0].serial];
      if (later[0].accepted + 3 >= answer || answer + 1 - (successor.accepted + 3) < 512
          || successor.first_issue < reopen || later[0].first_issue < reopen)
        fail($sformatf("age order: in slice %0d %s and %s did not both wait for a slot of port %0d after the promotion",
                       slice, successor.name(), later[0].name(), FULL_PORT));
      else if (later[0].first_issue < successor.first_issue)
        fail($sformatf("age order: slice %0d sent %s to the bank at cycle %0d before %s, promoted after %0d busy cycles, at %0d",
                       slice, later[0].name(), later[0].first_issue, successor.name(),
                       answer + 1 - (successor.accepted + 3), successor.first_issue));
      $display("age order full port slice %0d: successor waited %0d cycles, later head %0d cycles younger, bank samples at reopen+%0d and +%0d",
               slice, answer + 1 - (successor.accepted + 3), later[0].accepted - successor.accepted,
               successor.first_issue - reopen, later[0].first_issue - reopen);
    end
    end_probe();
  endtask

  // In every slice of the group a chain H, S, U arrives from one port, and U is linked in the link macro. The bank
  // answers H late each time, NACKs it several times and then answers it at R_H, so that U is read back from the
  // link macro after the given wait. A lane to a new address arrives in every cycle from just after H's last issue,
  // so that S, aged and with no other retry head, reaches the bank at R_H+6 and takes the cycle of a fresh lane. Its
  // success is sampled at R. U, far past AGE_LIMIT, must be aged as soon as it is read back and reach the bank at
  // exactly R+6, ahead of the fresh lanes and of the lane that lost its cycle to S.
  task automatic linked_lane_read_back(int first_slice, int slices, int nacks, int late, int last, int limit = 120);
    localparam int FLOOD_LEAD = 6;
    localparam int FLOOD_TAIL = 40;
    bit [ADDR_W-1:0] addrs[$];
    longint start;
    longint retire;

    hot_chains(first_slice, slices, limit, nacks, 3, start, addrs);
    retire = start + FRESH_SAMPLE + nacks * (late + RETRY_SAMPLE + LONGEST_BACKOFF) + last;
    age_order_flood(first_slice, slices, retire - FLOOD_LEAD, retire + SUCCESSOR_SAMPLE + 2 + FLOOD_TAIL);
    answer_heads(addrs, start + FRESH_SAMPLE, nacks + 1, late, last);
    wait_answered(1000);

    foreach (addrs[index]) begin
      int slice = first_slice + index;
      cas_lane chain[$];
      longint answer;
      longint read_back;
      lanes_of(addrs[index], chain);
      if (chain.size() != 3 || !answered_at.exists(chain[0].serial) || !answered_at.exists(chain[1].serial)) begin
        fail($sformatf("age order: slice %0d did not answer its chain of three", slice));
        continue;
      end
      read_back = answered_at[chain[0].serial] + 1;
      answer = answered_at[chain[1].serial];
      if (read_back != retire + 1)
        fail($sformatf("age order: %s was answered at cycle %0d, expected %0d", chain[0].name(), read_back - 1, retire));
      if (chain[1].first_issue != read_back - 1 + SUCCESSOR_SAMPLE)
        fail($sformatf("age order: %s, promoted aged, reached the bank at R+%0d of its head's answer, expected R+%0d",
                       chain[1].name(), chain[1].first_issue - read_back + 1, SUCCESSOR_SAMPLE));
      if (chain[2].first_issue != answer + SUCCESSOR_SAMPLE)
        fail($sformatf("age order: %s, read back from the link macro after %0d busy cycles, reached the bank at R+%0d, expected R+%0d",
                       chain[2].name(), read_back - (chain[2].accepted + 3), chain[2].first_issue - answer, SUCCESSOR_SAMPLE));
      $display("age order read back slice %0d: third lane read back after %0d cycles, promoted after %0d, bank sample at R+%0d",
               slice, read_back - (chain[2].accepted + 3), answer + 1 - (chain[2].accepted + 3), chain[2].first_issue - answer);
    end
    end_probe();
  endtask

  // retry heads that waited longer than the stamps' half range
  task automatic age_order();
    successor_behind_young_heads(0, 3);
    successor_behind_young_heads(3, 3);
    successor_behind_young_heads(6, 2);
    successor_behind_full_port();
    for (int wait_kind = 0; wait_kind < 2; wait_kind++) begin
      int nacks = wait_kind == 0 ? 3 : 4;
      int last = wait_kind == 0 ? 20 : 8;
      linked_lane_read_back(0, 3, nacks, 20, last);
      linked_lane_read_back(3, 3, nacks, 20, last);
      linked_lane_read_back(6, 2, nacks, 20, last);
    end
    write_register(AGE_LIMIT, 64);
    write_register(BACKOFF, 8);
  endtask

  // lanes past the overdue band
  // An excess of 768 to 1023 reads as negative, so a lane there is aged only through its overdue flag.

  // In every slice the bank keeps its credits, lanes that retire spend all 24, and lone heads and chains of three then
  // wait for a credit with no other event on their entries until each lone head and each successor has an excess of
  // about 790. The flag of a lone head is set only by its own age, and that of a successor only by its own, because
  // the head before it turned in the cycle before. The third lane of a chain waits in the link macro and is judged by
  // its 20-bit age when it is read back. The credits then return under a flood of fresh lanes, and every waiting head,
  // in acceptance order, and every later lane of a chain must reach the bank within the bound. The waiting heads
  // take the lowest entries, a chain's head and a lone head in turn; with 13 pairs they fill the table. Every lane
  // is at the bank by 46 cycles after the credits return at 8 pairs and by 130 at 13. A lane that is not aged can
  // still find a cycle without a fresh lane in the flood, so the bound does not catch every such lane.
  localparam int IDLE_PAIRS_MAX = TABLE_ENTRIES / 2;

  task automatic idle_past_band(bit chain_first, int pairs, int bound);
    localparam int LIMIT = 0;
    localparam int FIRST_IDLE = 40;
    localparam int FLOOD_LEAD = 4;
    localparam int FLOOD_TAIL = 140;
    localparam int GROUP_GAP = 150;
    int release_after = FIRST_IDLE + 4 * pairs + 3 + 2 + 790;
    bit [ADDR_W-1:0] lone[NUM_SLICES][IDLE_PAIRS_MAX];
    bit [ADDR_W-1:0] chained[NUM_SLICES][IDLE_PAIRS_MAX];
    bit [TABLE_ENTRIES-1:0] lone_entries[NUM_SLICES] = '{default: '0};
    bit [TABLE_ENTRIES-1:0] chain_entries[NUM_SLICES] = '{default: '0};
    longint start;

    write_register(AGE_LIMIT, LIMIT);
    begin_probe(2);
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      credit_hold[slice] = 1;
      for (int pair = 0; pair < pairs; pair++) begin
        lone[slice][pair] = fresh_addr(slice);
        chained[slice][pair] = fresh_addr(slice);
      end
    end
    start = cycle + 8;

    // spenders, waiting lanes and the flood, in time order for every port
    for (longint when = start; when <= start + 2 * GROUP_GAP + release_after + FLOOD_TAIL; when++)
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        int offset = int'(when - start) - (slice / 3) * GROUP_GAP;
        int place = offset - FIRST_IDLE;
        if (offset >= 0 && offset < BANK_CREDITS)
          push_lane(slice % NUM_PORTS, fresh_addr(slice), when);
        if (place >= 0 && place < 4 * pairs) begin
          int step = (place % 4 + (chain_first ? 0 : 3)) % 4;
          push_lane(slice % NUM_PORTS, step == 3 ? lone[slice][place / 4] : chained[slice][place / 4], when, 0, 1);
        end
        if (offset >= release_after - FLOOD_LEAD && offset <= release_after + FLOOD_TAIL)
          push_lane(int'((slice + when) % NUM_PORTS), fresh_addr(slice), when, 0, 1);
      end

    for (int group = 0; group < 3; group++) begin
      wait_cycle(start + group * GROUP_GAP + release_after);
      for (int slice = 3 * group; slice < 3 * group + 3 && slice < NUM_SLICES; slice++)
        credit_hold[slice] = 0;
    end
    wait_answered(3000);

    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      longint back = start + (slice / 3) * GROUP_GAP + release_after;
      cas_lane heads[$];
      cas_lane successors[$];
      int flooded = 0;
      longint latest = 0;
      foreach (probe_lanes[index]) begin
        cas_lane lane = probe_lanes[index];
        if (slice_of(lane.addr) == slice && lane.accepted > back && lane.first_issue > back + bound)
          flooded++;
      end
      for (int pair = 0; pair < pairs; pair++) begin
        cas_lane chain[$];
        lanes_of(lone[slice][pair], chain);
        if (chain.size() == 1) begin
          heads.push_back(chain[0]);
          if (chain[0].last_id >= 0)
            lone_entries[slice][chain[0].last_id] = 1;
        end
        lanes_of(chained[slice][pair], chain);
        if (chain.size() == 3) begin
          heads.push_back(chain[0]);
          successors = {successors, chain[1], chain[2]};
        end
      end
      if (heads.size() != 2 * pairs || successors.size() != 2 * pairs || flooded == 0) begin
        fail($sformatf("idle past band: slice %0d did not take its waiting lanes and the flood after them", slice));
        continue;
      end
      heads.sort(lane) with (lane.serial);
      foreach (heads[index]) begin
        cas_lane lane = heads[index];
        int excess = int'(back - (lane.accepted + 3)) - LIMIT - 2;
        if (excess < 780 || excess > 1000)
          fail($sformatf("idle past band: %s has an excess of %0d when the credits came back, outside 780 to 1000", lane.name(), excess));
        if (lane.first_issue < back || lane.first_issue > back + bound)
          fail($sformatf("idle past band: %s, waiting in entry %0d with an excess of %0d, reached the bank %0d cycles after the credits came back, expected 0 to %0d",
                         lane.name(), lane.last_id, excess, lane.first_issue - back, bound));
        else if (index > 0 && lane.first_issue < heads[index - 1].first_issue)
          fail($sformatf("idle past band: slice %0d sent %s before the older %s", slice, lane.name(), heads[index - 1].name()));
        if (lane.first_issue - back > latest)
          latest = lane.first_issue - back;
      end
      foreach (successors[index]) begin
        cas_lane lane = successors[index];
        if (lane.first_issue < back || lane.first_issue > back + bound)
          fail($sformatf("idle past band: %s, behind the head of its chain in entry %0d, waiting with an excess of %0d when the credits came back, reached the bank %0d cycles after the credits came back, expected 0 to %0d",
                         lane.name(), lane.last_id, int'(back - (lane.accepted + 3)) - LIMIT - 2, lane.first_issue - back,
                         bound));
        if (lane.last_id >= 0)
          chain_entries[slice][lane.last_id] = 1;
        if (lane.first_issue - back > latest)
          latest = lane.first_issue - back;
      end
      $display("idle past band slice %0d: lone heads in entries %h, chains in entries %h, all at the bank by credits+%0d",
               slice, lone_entries[slice], chain_entries[slice], latest);
    end
    end_probe();
  endtask

  // In every slice a head H of port 0 is NACKed twice while its successor P of port 1 waits behind it. Port 1 stops
  // taking responses and its lanes fill its places at the top and its slots in every slice. Then, in every slice,
  // lanes of port 1 take the low entries, a head Q of port 1 arrives, then H, then P, so that P lands in a chosen
  // entry. P is promoted with an excess of about 505, below the overdue band, while Q, two cycles older, is not
  // overdue either, so P must stay behind Q. Once port 1 takes responses again, its lanes must reach the bank in
  // acceptance order in every slice.
  task automatic promoted_below_band(int occupied[NUM_SLICES]);
    localparam int LIMIT = 23;
    localparam int NACKS = 2;
    localparam int HEAD_PORT = 0;
    localparam int FULL_PORT = 1;
    localparam int FILL_AT = 12;
    localparam int FIRST_PLACE = 160;
    localparam int STRIDE = 28;
    localparam int REOPEN_AFTER = 20;
    bit [ADDR_W-1:0] head_addr[NUM_SLICES];
    bit [ADDR_W-1:0] older_addr[NUM_SLICES];
    bit [ADDR_W-1:0] placed[NUM_SLICES][$];
    longint start;
    longint reopen;

    write_register(AGE_LIMIT, LIMIT);
    write_register(BACKOFF, LONGEST_BACKOFF);
    begin_probe(2);
    start = cycle + 8;
    hold_port_slots(FULL_PORT, start + FILL_AT, FILL_AT);
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      longint base = start + FIRST_PLACE + slice * STRIDE;
      head_addr[slice] = fresh_addr(slice);
      older_addr[slice] = fresh_addr(slice);
      nack_left[head_addr[slice]] = NACKS;
      for (int lane = 0; lane < occupied[slice]; lane++) begin
        placed[slice] = {placed[slice], fresh_addr(slice)};
        push_lane(FULL_PORT, placed[slice][lane], base + lane, 0, 1);
      end
      push_lane(FULL_PORT, older_addr[slice], base + occupied[slice], 0, 1);
      push_lane(HEAD_PORT, head_addr[slice], base + occupied[slice] + 1, 0, 1);
      push_lane(FULL_PORT, head_addr[slice], base + occupied[slice] + 2, 0, 1);
    end

    reopen = start + FIRST_PLACE + NUM_SLICES * STRIDE + FRESH_SAMPLE + NACKS * (2 + RETRY_SAMPLE + LONGEST_BACKOFF) + 2
             + REOPEN_AFTER;
    wait_cycle(reopen);
    rsp_ready_pct[FULL_PORT] = 100;
    wait_answered(2000);

    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      cas_lane chain[$];
      cas_lane older[$];
      cas_lane waiting[$];
      cas_lane successor;
      longint answer;
      int excess;
      lanes_of(head_addr[slice], chain);
      lanes_of(older_addr[slice], older);
      if (chain.size() != 2 || older.size() != 1 || !answered_at.exists(chain[0].serial)) begin
        fail($sformatf("below band: slice %0d did not take its head, successor and older head", slice));
        continue;
      end
      successor = chain[1];
      answer = answered_at[chain[0].serial];
      excess = int'(answer - (successor.accepted + 3)) - LIMIT;
      if (excess < 495 || excess > 508 || older[0].accepted + 2 != successor.accepted
          || successor.first_issue < reopen || older[0].first_issue < reopen)
        fail($sformatf("below band: in slice %0d %s, promoted with an excess of %0d, and %s did not both wait for a slot of port %0d",
                       slice, successor.name(), excess, older[0].name(), FULL_PORT));
      for (int index = 0; index < placed[slice].size(); index++) begin
        cas_lane lanes[$];
        lanes_of(placed[slice][index], lanes);
        waiting = {waiting, lanes};
      end
      waiting = {waiting, older[0], successor};
      for (int index = 1; index < waiting.size(); index++)
        if (waiting[index].first_issue < waiting[index - 1].first_issue) begin
          fail($sformatf("below band: slice %0d sent %s (entry %0d) to the bank before the older %s (entry %0d), the successor promoted with an excess of %0d",
                         slice, waiting[index].name(), waiting[index].last_id, waiting[index - 1].name(),
                         waiting[index - 1].last_id, excess));
          break;
        end
      $display("below band slice %0d: successor in entry %0d promoted with an excess of %0d, older head in entry %0d, at reopen+%0d and +%0d",
               slice, successor.last_id, excess, older[0].last_id, older[0].first_issue - reopen, successor.first_issue - reopen);
    end
    rsp_ready_pct[FULL_PORT] = 100;
    end_probe();
  endtask

  // heads and successors whose excess has passed the overdue band, and one promoted just below it
  task automatic past_band();
    int occupied[2][NUM_SLICES] = '{'{0, 3, 6, 9, 12, 15, 10, 21}, '{12, 15, 18, 21, 0, 3, 22, 9}};
    for (int group = 0; group < 3; group++) begin
      successor_behind_young_heads(3 * group, group == 2 ? 2 : 3, 60, 3);
      successor_behind_young_heads(3 * group, group == 2 ? 2 : 3, 70, 2);
    end
    for (int group = 0; group < 3; group++) begin
      linked_lane_read_back(3 * group, group == 2 ? 2 : 3, 3, 20, 20, 60);
      linked_lane_read_back(3 * group, group == 2 ? 2 : 3, 8, 8, 2, 255);
    end
    idle_past_band(1, 8, 100);
    idle_past_band(0, 8, 100);
    idle_past_band(1, IDLE_PAIRS_MAX, 160);
    idle_past_band(0, IDLE_PAIRS_MAX, 160);
    promoted_below_band(occupied[0]);
    promoted_below_band(occupied[1]);
    write_register(AGE_LIMIT, 64);
    write_register(BACKOFF, 8);
  endtask

  // a bank that keeps its credits
  task automatic run_no_credit();
    localparam int DRY_SLICE = 5;

    power_up_reset();
    credit_wait_count();
    credit_hold[DRY_SLICE] = 1;
    start_traffic(40);
    idle(400);
    expect_counter_above(DRY_SLICE, 5, 0);
    credit_hold[DRY_SLICE] = 0;
    idle(400);

    for (int bank = 0; bank < NUM_SLICES; bank++)
      credit_hold[bank] = 1;
    idle(250);
    for (int bank = 0; bank < NUM_SLICES; bank++)
      credit_hold[bank] = 0;
    idle(300);

    credit_delay_max = 60;
    idle(600);
    drain();
    read_counters(DRY_SLICE);

    order_shuffled();
    order_wrapped();
    promoted_order();
    age_order();
  endtask

  // One port a slice offers a lane to a new address in every cycle, and each bank keeps its credits for 30 cycles,
  // so that the lanes of the hold's last cycles lose their issue cycle and wait as retry heads, far below an
  // AGE_LIMIT of 255, while the fresh lanes go on. When those heads are 65 to 90 cycles old, AGE_LIMIT falls at
  // edge e: by a write performed at AXI clock edge e, or by an AXI reset alone, which holds the AXI logic in reset
  // from the second AXI clock edge after the first that samples axil_rst_n low, so AGE_LIMIT is 64 from there.
  // Every head is then past the new limit, so it is aged from e+4, and the heads must reach the bank one a cycle
  // from e+8, oldest first, ahead of the fresh lanes.
  task automatic limit_drop(int first_slice, int limit, bit by_reset);
    localparam int LATENCY = 2;
    localparam int LEAD = 40;
    localparam int HOLD = 30;
    localparam int YOUNGEST_AGE = 66;
    localparam int LENGTH = 240;
    localparam int LEAST_HEADS = 4;
    string how = by_reset ? "AXI reset" : $sformatf("AGE_LIMIT write of %0d", limit);
    longint start;
    longint youngest;
    longint change = -1;

    write_register(AGE_LIMIT, 255);
    begin_probe(LATENCY);
    start = cycle + 8;
    for (int n = 0; n < LENGTH; n++)
      for (int port = 0; port < NUM_PORTS; port++)
        push_lane(port, fresh_addr(first_slice + port), start + n, 0, 1);

    idle(int'(start + LEAD - cycle));
    @(negedge core_clk);
    for (int port = 0; port < NUM_PORTS; port++)
      credit_hold[first_slice + port] = 1;
    idle(HOLD);
    @(negedge core_clk);
    for (int port = 0; port < NUM_PORTS; port++)
      credit_hold[first_slice + port] = 0;
    idle(12);

    // the change waits for the youngest lane that lost its issue cycle
    youngest = start;
    foreach (probe_lanes[index])
      if (probe_lanes[index].first_issue < 0 && probe_lanes[index].accepted + FRESH_SAMPLE < cycle
          && probe_lanes[index].accepted > youngest)
        youngest = probe_lanes[index].accepted;
    idle(int'(youngest + YOUNGEST_AGE - cycle));
    fork
      if (by_reset)
        axil_reset(AXIL_RESET_EDGES);
      else
        write_register(AGE_LIMIT, limit);
      if (by_reset) begin
        @(negedge axil_rst_n);
        change = cycle + 4;
      end else begin
        do
          @(negedge core_clk);
        while (!axil_bvalid);
        change = cycle - 1;
      end
    join
    wait_answered(LENGTH + 2000);

    for (int port = 0; port < NUM_PORTS; port++) begin
      int slice = first_slice + port;
      cas_lane heads[$];
      foreach (probe_lanes[index]) begin
        cas_lane lane = probe_lanes[index];
        if (slice_of(lane.addr) == slice && lane.accepted + FRESH_SAMPLE < change && lane.first_issue >= change)
          heads.push_back(lane);
      end
      heads.sort(lane) with (lane.serial);
      if (heads.size() < LEAST_HEADS) begin
        fail($sformatf("limit drop by %s: slice %0d held %0d waiting heads at edge %0d, expected %0d or more",
                       how, slice, heads.size(), change, LEAST_HEADS));
        continue;
      end
      if (change - heads[0].accepted > 90 || change - heads[heads.size() - 1].accepted < 65)
        fail($sformatf("limit drop by %s: slice %0d's heads are %0d to %0d cycles old at edge %0d, outside 65 to 90",
                       how, slice, change - heads[heads.size() - 1].accepted, change - heads[0].accepted, change));
      for (int step = 0; step < heads.size(); step++)
        if (heads[step].first_issue != change + AGED_SAMPLE + step) begin
          fail($sformatf("limit drop by %s at edge e = %0d: %s, head %0d of %0d in slice %0d, reached the bank %0d cycles after e, expected %0d",
                         how, change, heads[step].name(), step, heads.size(), slice, heads[step].first_issue - change,
                         AGED_SAMPLE + step));
          break;
        end
      $display("limit drop by %s at edge %0d: slice %0d, %0d heads %0d to %0d cycles old, at the bank %0d to %0d cycles after e",
               how, change, slice, heads.size(), change - heads[heads.size() - 1].accepted, change - heads[0].accepted,
               heads[0].first_issue - change, heads[heads.size() - 1].first_issue - change);
    end
    write_register(AGE_LIMIT, 64);
    end_probe();
  endtask

  // Every port offers a lane in every cycle to a random slice of its own set, and a lane goes to one of the
  // slice's hot addresses at times. Each epoch draws BACKOFF, AGE_LIMIT, the bank latency, the NACKs of each lane
  // and one slowly draining port, which takes a response only once in a few cycles and sends its lanes to two
  // slices. The ports keep to a few limits, so that the wait of every lane has a bound. An epoch lasts
  // drain_epoch cycles (+drain_epoch).
  localparam int DRAIN_LENGTH = 30000;
  localparam int DRAIN_HOT = 2;
  localparam int DRAIN_HOT_PCT = 30;
  localparam int DRAIN_CHAIN = 4;
  localparam int DRAIN_LIVE = 24;
  localparam int DRAIN_NACKS = 3;
  localparam int DRAIN_AGE = 100;
  localparam int DRAIN_PERIOD = 6;
  localparam int DRAIN_SLOW_SLICES = 2;

  // Wait bound, from the port edge of a lane to the edge at which its slice samples its success. A slice holds at
  // most DRAIN_LIVE addresses and DRAIN_OLDER lanes, so neither its table nor its retry queue fills, and the lane
  // reaches its table cycle within DRAIN_ENTRY edges, behind one lane of its port queue and four of the ingress.
  // With at most 20 cycles at the bank, the 24 credits never run out. Each lane of its chain up to itself then
  // needs, as the head, at most AGE_LIMIT + 2 cycles to be aged, DRAIN_NACKS backoffs of at most 255 cycles and
  // DRAIN_NACKS + 1 attempts of DRAIN_ATTEMPT cycles from the issue to the next pick. While the head is aged and
  // eligible, each issue goes to it or to an older head, at most DRAIN_NACKS + 1 for each lane of the slice. A cycle
  // in which it waits for an egress slot ends once a slot frees: a fast port's slot within the longest round trip,
  // a slow port's within two takes a slice of its port, so each issue costs at most DRAIN_ISSUE cycles.
  localparam int DRAIN_ENTRY = 16;
  localparam int DRAIN_OLDER = DRAIN_LIVE - DRAIN_HOT + DRAIN_HOT * DRAIN_CHAIN;
  localparam int DRAIN_ATTEMPT = 2 + BANK_ROUND_TRIP + 4;
  localparam int DRAIN_SLOW_SLOT = 2 * DRAIN_SLOW_SLICES * DRAIN_PERIOD;
  localparam int DRAIN_ISSUE = DRAIN_SLOW_SLOT > DRAIN_ATTEMPT ? DRAIN_SLOW_SLOT : DRAIN_ATTEMPT;
  localparam int DRAIN_OWN = DRAIN_AGE + 2 + DRAIN_NACKS * 255 + (DRAIN_NACKS + 1) * DRAIN_ATTEMPT;
  localparam int WAIT_BOUND = DRAIN_ENTRY + DRAIN_CHAIN * DRAIN_OWN
                            + (DRAIN_OLDER + DRAIN_CHAIN) * (DRAIN_NACKS + 1) * DRAIN_ISSUE;

  task automatic slow_clusters();
    bit [ADDR_W-1:0] hot[NUM_SLICES][DRAIN_HOT];
    int hot_nacks[bit [ADDR_W-1:0]];
    bit [ADDR_W-1:0] recent[NUM_PORTS][2];
    int pushed[NUM_PORTS];
    int slow = 0;
    int period = 1;
    bit running = 1;
    longint longest = 0;
    cas_lane longest_lane;
    int over = 0;

    if (drain_epoch < 1 || drain_epoch > DRAIN_LENGTH) begin
      fail($sformatf("slow drain: an epoch of %0d cycles, outside 1 to %0d", drain_epoch, DRAIN_LENGTH));
      return;
    end
    wait_answered(1000);
    cycle_limit = cycle + DRAIN_LENGTH + 12000;
    for (int slice = 0; slice < NUM_SLICES; slice++)
      for (int index = 0; index < DRAIN_HOT; index++) begin
        hot[slice][index] = fresh_addr(slice);
        hot_nacks[hot[slice][index]] = 0;
      end
    for (int port = 0; port < NUM_PORTS; port++) begin
      pushed[port] = 0;
      port_accepts[port] = 0;
    end
    measure_ports = 1;
    probe_lanes.delete();
    for (int bank = 0; bank < NUM_SLICES; bank++)
      nack_pct[bank] = 0;

    fork
      while (running) begin
        int live[NUM_SLICES];
        int hot_lanes[bit [ADDR_W-1:0]];
        @(negedge core_clk);

        // the slow port takes a response only in one cycle of each period
        for (int port = 0; port < NUM_PORTS; port++)
          rsp_ready_pct[port] = port != slow || cycle % period == 0 ? 100 : 0;

        // live addresses and hot lanes, and the NACKs left to each hot address's head
        for (int slice = 0; slice < NUM_SLICES; slice++) begin
          live[slice] = 0;
          for (int index = 0; index < DRAIN_HOT; index++) begin
            hot_lanes[hot[slice][index]] = 0;
            nack_left[hot[slice][index]] = hot_nacks[hot[slice][index]];
          end
        end
        foreach (model.chains[addr]) begin
          cas_chain chain = model.chains[addr];
          if (hot_nacks.exists(addr)) begin
            cas_lane head = chain.at_bank != null ? chain.at_bank : chain.retry_head;
            int count = int'(chain.at_bank != null) + int'(chain.retry_head != null);
            for (int port = 0; port < NUM_PORTS; port++)
              count += chain.waiting[port].size();
            hot_lanes[addr] = count;
            if (head != null)
              nack_left[addr] = hot_nacks[addr] > head.nacks ? hot_nacks[addr] - head.nacks : 0;
          end else begin
            live[slice_of(addr)]++;
          end
        end
        for (int port = 0; port < NUM_PORTS; port++)
          for (int index = 2 - (pushed[port] - int'(port_accepts[port])); index < 2; index++)
            if (hot_nacks.exists(recent[port][index]))
              hot_lanes[recent[port][index]]++;
            else
              live[slice_of(recent[port][index])]++;

        // one lane a port whose script is empty
        for (int port = 0; port < NUM_PORTS; port++) begin
          int slice;
          bit [ADDR_W-1:0] addr;
          if (script[port].size() != 0)
            continue;
          do
            slice = $urandom_range(0, NUM_SLICES - 1);
          while (!slice_mask[port][slice]);
          addr = hot[slice][$urandom_range(0, DRAIN_HOT - 1)];
          if ($urandom_range(0, 99) >= DRAIN_HOT_PCT || hot_lanes[addr] >= DRAIN_CHAIN) begin
            if (live[slice] >= DRAIN_LIVE - DRAIN_HOT)
              continue;
            addr = fresh_addr(slice);
            nack_left[addr] = $urandom_range(0, DRAIN_NACKS);
            live[slice]++;
          end else begin
            hot_lanes[addr]++;
          end
          push_lane(port, addr, 0, 0, 1);
          pushed[port]++;
          recent[port][0] = recent[port][1];
          recent[port][1] = addr;
        end
      end

      begin
        for (int epoch = 0; epoch < DRAIN_LENGTH / drain_epoch; epoch++) begin
          longint epoch_end = cycle + drain_epoch;
          slow = epoch % NUM_PORTS;
          period = $urandom_range(2, DRAIN_PERIOD);
          for (int port = 0; port < NUM_PORTS; port++)
            slice_mask[port] = '1;
          slice_mask[slow] = '0;
          for (int count = 0; count < DRAIN_SLOW_SLICES; count++)
            slice_mask[slow][$urandom_range(0, NUM_SLICES - 1)] = 1;
          foreach (hot_nacks[addr])
            hot_nacks[addr] = $urandom_range(0, DRAIN_NACKS);
          latency_min = $urandom_range(1, BANK_ROUND_TRIP);
          latency_max = $urandom_range(latency_min, BANK_ROUND_TRIP);
          write_register(BACKOFF, epoch == 0 ? 255 : $urandom_range(0, 255));
          write_register(AGE_LIMIT, $urandom_range(0, DRAIN_AGE));
          $display("slow drain epoch %0d at cycle %0d: port %0d takes a response every %0d cycles, BACKOFF %0d, AGE_LIMIT %0d, latency %0d to %0d",
                   epoch, cycle, slow, period, reg_backoff, reg_age, latency_min, latency_max);
          idle(int'(epoch_end - cycle));
        end
        running = 0;
      end
    join

    for (int slice = 0; slice < NUM_SLICES; slice++)
      for (int index = 0; index < DRAIN_HOT; index++)
        nack_left[hot[slice][index]] = 0;
    measure_ports = 0;
    drain();
    write_register(AGE_LIMIT, 64);
    write_register(BACKOFF, 8);

    foreach (probe_lanes[index]) begin
      cas_lane lane = probe_lanes[index];
      longint done = answered_at.exists(lane.serial) ? answered_at[lane.serial] : cycle;
      if (done - lane.accepted > longest) begin
        longest = done - lane.accepted;
        longest_lane = lane;
      end
      if (done - lane.accepted > WAIT_BOUND) begin
        over++;
        if (over <= 5)
          fail($sformatf("slow drain: %s, accepted at cycle %0d, first at the bank at %0d, answered at %0d, waited %0d cycles, over the bound of %0d",
                         lane.name(), lane.accepted, lane.first_issue, done, done - lane.accepted, WAIT_BOUND));
      end
    end
    $display("slow drain: %0d lanes, %0d over the bound of %0d cycles, longest wait %0d cycles (%s, accepted at cycle %0d, %0d NACKs)",
             probe_lanes.size(), over, WAIT_BOUND, longest, longest_lane == null ? "none" : longest_lane.name(),
             longest_lane == null ? 0 : longest_lane.accepted, longest_lane == null ? 0 : longest_lane.nacks);
    probe_lanes.delete();
  endtask

  // the slow drain alone, for the fault case of its bound
  task automatic run_drain();
    power_up_reset();
    slow_clusters();
  endtask

  // AGE_LIMIT lowered under load, then slowly draining ports under random load
  task automatic slow_drain();
    limit_drop(0, 5, 0);
    limit_drop(4, 30, 0);
    limit_drop(0, 0, 1);
    limit_drop(4, 0, 1);
    slow_clusters();
  endtask

  // one response port that stops
  task automatic run_rsp_stall();
    localparam int STALLED = 2;
    localparam int WINDOW = 800;
    int returned_before[NUM_PORTS];

    power_up_reset();

    // the stalled port loads slice 0 only, the others every other slice
    rsp_ready_pct[STALLED] = 0;
    for (int port = 0; port < NUM_PORTS; port++)
      slice_mask[port] = port == STALLED ? 8'h01 : 8'hfe;
    start_traffic(70);
    idle(200);
    returned_before = port_returns;
    idle(WINDOW);
    for (int port = 0; port < NUM_PORTS; port++)
      if (port != STALLED && port_returns[port] - returned_before[port] < WINDOW / 3)
        fail($sformatf("port %0d returned %0d lanes in %0d cycles while port %0d was stalled", port, port_returns[port] - returned_before[port], WINDOW, STALLED));
    if (port_returns[STALLED] != 0)
      fail($sformatf("port %0d returned lanes while its ready was low", STALLED));
    stop_traffic();
    rsp_ready_pct[STALLED] = 100;
    wait_answered(3000);

    // a burst within the quota, then the other ports load every slice
    rsp_ready_pct[STALLED] = 0;
    for (int slice = 0; slice < NUM_SLICES; slice++)
      for (int lane = 0; lane < 6; lane++)
        push_lane(STALLED, fresh_addr(slice), 0);
    idle(150);
    for (int port = 0; port < NUM_PORTS; port++)
      slice_mask[port] = '1;
    offer_pct = '{60, 60, 0, 60};
    idle(100);
    returned_before = port_returns;
    idle(WINDOW);
    for (int port = 0; port < NUM_PORTS; port++)
      if (port != STALLED && port_returns[port] - returned_before[port] < WINDOW / 3)
        fail($sformatf("port %0d returned %0d lanes in %0d cycles while port %0d held its quota", port, port_returns[port] - returned_before[port], WINDOW, STALLED));
    stop_traffic();
    rsp_ready_pct[STALLED] = 100;
    wait_answered(3000);

    // every port takes responses at random
    rsp_ready_pct = '{50, 30, 70, 10};
    start_traffic(80);
    idle(600);
    drain();

    return_order();
    promote_at_full_quota();
    egress_rotation();
    slow_drain();
  endtask

  // In every slice a head H from port 0 is NACKed twice while a lane S of its address from port 1 waits behind
  // it. With port 1's response port stalled, five lanes of port 1 fill its places at the top, and then 16 lanes
  // in each slice take all of that port's egress slots there. When H retires, S becomes the head but must not
  // reach the bank until port 1 has a slot again. A younger head of port 2, NACKed once meanwhile, must retry
  // exactly b + 5 cycles after its NACK, not held behind S.
  task automatic promote_at_full_quota();
    localparam int HEAD_PORT = 0;
    localparam int FULL_PORT = 1;
    localparam int OTHER_PORT = 2;
    localparam int PORT_SLOTS = 16;
    localparam int TOP_PLACES = 5;
    localparam int BASE = 100;
    localparam int LATENCY = 4;
    localparam int HEAD_NACKS = 2;
    localparam int HEAD_RETIRED_BY = 400;
    localparam int OTHER_RETRIED_BY = 250;
    bit [ADDR_W-1:0] head_addr[NUM_SLICES];
    bit [ADDR_W-1:0] other_addr[NUM_SLICES];
    cas_lane head[NUM_SLICES];
    cas_lane successor[NUM_SLICES];
    cas_lane other[NUM_SLICES];
    cas_lane fillers[NUM_SLICES][$];
    int returned_before = port_returns[FULL_PORT];
    longint start;

    write_register(BACKOFF, BASE);
    begin_probe(LATENCY);
    rsp_ready_pct[FULL_PORT] = 0;

    // heads, their successors, then the lanes that fill port 1's places at the top and its slots in the slices
    start = cycle + 8;
    for (int lane = 0; lane < TOP_PLACES; lane++)
      push_lane(FULL_PORT, fresh_addr(NUM_SLICES - 1), start);
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      head_addr[slice] = fresh_addr(slice);
      nack_left[head_addr[slice]] = HEAD_NACKS;
      push_lane(HEAD_PORT, head_addr[slice], start, 0, 1);
      push_lane(FULL_PORT, head_addr[slice], start + TOP_PLACES + 2, 0, 1);
    end
    for (int lane = 0; lane < PORT_SLOTS; lane++)
      for (int slice = 0; slice < NUM_SLICES; slice++)
        push_lane(FULL_PORT, fresh_addr(slice), start + 40, 0, 1);
    idle(HEAD_RETIRED_BY);

    foreach (probe_lanes[index]) begin
      cas_lane lane = probe_lanes[index];
      int slice = slice_of(lane.addr);
      if (lane.addr != head_addr[slice])
        fillers[slice] = {fillers[slice], lane};
      else if (lane.port == HEAD_PORT)
        head[slice] = lane;
      else
        successor[slice] = lane;
    end
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (head[slice] == null || successor[slice] == null || fillers[slice].size() != PORT_SLOTS) begin
        fail($sformatf("full quota: slice %0d did not take its head, successor and %0d lanes of port %0d", slice, PORT_SLOTS, FULL_PORT));
        continue;
      end
      if (!answered_at.exists(head[slice].serial) || head[slice].nacks != HEAD_NACKS)
        fail($sformatf("full quota: %s was not answered after %0d NACKs within %0d cycles", head[slice].name(), HEAD_NACKS, HEAD_RETIRED_BY));
      for (int index = 0; index < fillers[slice].size(); index++)
        if (fillers[slice][index].first_issue < 0 || !answered_at.exists(head[slice].serial)
            || fillers[slice][index].first_issue > answered_at[head[slice].serial])
          fail($sformatf("full quota: %s did not reach the bank before the head of slice %0d retired", fillers[slice][index].name(), slice));
    end

    // a younger head of another port retries while the promoted successor waits for a slot
    probe_lanes.delete();
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      other_addr[slice] = fresh_addr(slice);
      nack_left[other_addr[slice]] = 1;
      push_lane(OTHER_PORT, other_addr[slice], 0, 0, 1);
    end
    idle(OTHER_RETRIED_BY);
    foreach (probe_lanes[index])
      other[slice_of(probe_lanes[index].addr)] = probe_lanes[index];
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (other[slice] == null || other[slice].nacks != 1 || other[slice].last_issue != other[slice].last_nack + RETRY_SAMPLE + BASE)
        fail($sformatf("full quota: the head of port %0d in slice %0d did not retry %0d cycles after its NACK while a promoted successor of port %0d waited",
                       OTHER_PORT, slice, RETRY_SAMPLE + BASE, FULL_PORT));
      if (successor[slice] != null && successor[slice].first_issue >= 0)
        fail($sformatf("full quota: %s reached the bank at cycle %0d while port %0d held all its slots", successor[slice].name(),
                       successor[slice].first_issue, FULL_PORT));
    end

    if (port_returns[FULL_PORT] != returned_before)
      fail($sformatf("full quota: port %0d returned lanes while its ready was low", FULL_PORT));

    // the port takes its responses again, and each successor follows once a slot is free
    rsp_ready_pct[FULL_PORT] = 100;
    wait_answered(2000);
    write_register(BACKOFF, 8);
    end_probe();
  endtask

  // A lone response from the slice below A sets the pointer of one port's return arbiter. Slices A and B then
  // answer lanes of that port at the same edge and slice Y, between them, one edge later. Both offers of the
  // first cycle are taken in that cycle, A first, so the port returns A, B, Y.
  task automatic return_order();
    localparam int POINTER_LEAD = 4;
    localparam int ANSWER_AT = 12;
    int unsigned first;
    int unsigned expected[$];
    int slices[3];
    bit [ADDR_W-1:0] addr;
    longint start;

    latency_min = 2;
    latency_max = 2;
    for (int port = 0; port < NUM_PORTS; port++)
      for (int a = 0; a < NUM_SLICES - 2; a++)
        for (int b = a + 2; b < NUM_SLICES; b++) begin
          slices = '{a, a + 1, b};
          start = cycle + 4 + POINTER_LEAD;
          first = model.next_serial;
          push_lane(port, fresh_addr((a + NUM_SLICES - 1) % NUM_SLICES), start - POINTER_LEAD);
          foreach (slices[index]) begin
            addr = fresh_addr(slices[index]);
            answer_when[addr] = start + ANSWER_AT + (index == 1);
            push_lane(port, addr, start + index);
          end
          return_log[port] = {};
          log_returns = 1;
          wait_answered(200);
          log_returns = 0;
          expected = '{first, first + 1, first + 3, first + 2};
          if (return_log[port] != expected)
            fail($sformatf("port %0d returned lanes %p for slices %0d, %0d, %0d after %0d, expected %p", port,
                           return_log[port], a, b, a + 1, (a + NUM_SLICES - 1) % NUM_SLICES, expected));
        end
    latency_min = 1;
    latency_max = BANK_ROUND_TRIP;
  endtask

  // In every slice the bank keeps its credits while 24 lanes spend them, and one more lane then waits until they
  // come back. Counter 5 must add exactly the cycles in which that lane waited: its fresh cycle, which ends at
  // t+4, and as a retry candidate every cycle that ends from t+6 to the edge that samples the first credit
  // again, three edges before the bank samples the lane.
  task automatic credit_wait_count();
    localparam int HOLD = 40;
    localparam int CANDIDATE_FROM = 6;
    localparam int CREDIT_TO_SAMPLE = 3;
    cas_lane waiting[NUM_SLICES];
    bit [31:0] baseline[NUM_SLICES];
    bit [31:0] data;
    bit [1:0] resp;
    bit done;
    longint credit_edge;
    longint expected;

    // the credits of the reset all in
    idle(BANK_CREDITS + 8);
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      read_register(counter_addr(slice, 5), baseline[slice], resp, done);
      if (!done || resp != OKAY)
        fail($sformatf("counter 5 of slice %0d could not be read (response %b)", slice, resp));
    end

    for (int bank = 0; bank < NUM_SLICES; bank++)
      credit_hold[bank] = 1;
    for (int lane = 0; lane < BANK_CREDITS; lane++)
      for (int slice = 0; slice < NUM_SLICES; slice++)
        push_lane((lane + slice) % NUM_PORTS, fresh_addr(slice), 0);
    wait_answered(500);

    probe_lanes.delete();
    for (int slice = 0; slice < NUM_SLICES; slice++)
      push_lane(slice % NUM_PORTS, fresh_addr(slice), 0, 0, 1);
    idle(HOLD);
    for (int bank = 0; bank < NUM_SLICES; bank++)
      credit_hold[bank] = 0;
    wait_answered(500);
    idle(8);

    foreach (probe_lanes[index])
      waiting[slice_of(probe_lanes[index].addr)] = probe_lanes[index];
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (waiting[slice] == null || waiting[slice].first_issue < 0) begin
        fail($sformatf("credit wait: the lane of slice %0d never reached the bank", slice));
        continue;
      end
      credit_edge = waiting[slice].first_issue - CREDIT_TO_SAMPLE;
      expected = longint'(baseline[slice]) + 1 + (credit_edge - waiting[slice].accepted - CANDIDATE_FROM + 1);
      read_register(counter_addr(slice, 5), data, resp, done);
      if (!done || resp != OKAY || longint'(data) != expected)
        fail($sformatf("credit wait: counter 5 of slice %0d reads %0d (response %b) after %s waited from cycle %0d to %0d, expected %0d",
                       slice, data, resp, waiting[slice].name(), waiting[slice].accepted, waiting[slice].first_issue, expected));
    end
    probe_lanes.delete();
  endtask

  // A stalled port holds its five places at the top and its 16 slots in the slice, so its heads there cannot
  // issue. 16 such heads and 112 lanes behind them then take every retry-queue index, and nothing else happens
  // in the slice. Counter 7 must add one for each cycle between two reads. The reads go straight to the
  // register port, because the bench's counter checks expect counters 5 to 7 to rest without traffic.
  task automatic quiet_full_queue(int slice);
    localparam int STALLED = 1;
    localparam int TOP_PLACES = 5;
    localparam int ADDRESSES = 16;
    localparam int LATENCY = 4;
    localparam int SETTLE = 60;
    localparam int SPAN = 24;
    bit [ADDR_W-1:0] addrs[ADDRESSES];
    bit [31:0] first;
    bit [31:0] second;
    bit [1:0] first_resp;
    bit [1:0] second_resp;
    bit first_done;
    bit second_done;
    longint first_cycle;
    longint start;

    begin_probe(LATENCY);
    rsp_ready_pct[STALLED] = 0;
    for (int lane = 0; lane < TOP_PLACES + EGRESS_PORT_LIMIT; lane++)
      push_lane(STALLED, fresh_addr(slice), 0);
    idle(SETTLE);

    // heads first, so that no lane of another port reaches the table ahead of them
    start = cycle + ADDRESSES + 8;
    foreach (addrs[index]) begin
      addrs[index] = fresh_addr(slice);
      push_lane(STALLED, addrs[index], 0);
    end
    for (int lane = ADDRESSES; lane < QUEUE_DEPTH; lane++)
      push_lane(lane % NUM_PORTS, addrs[lane % ADDRESSES], start);
    while (scripted() != 0 && cycle < start + 2 * QUEUE_DEPTH)
      @(posedge core_clk);
    idle(INGRESS_DEPTH + 8);

    u_axil.read(counter_addr(slice, 7), first, first_resp, first_done);
    first_cycle = u_axil.last_ar_cycle;
    idle(SPAN);
    u_axil.read(counter_addr(slice, 7), second, second_resp, second_done);
    if (!first_done || !second_done || first_resp != OKAY || second_resp != OKAY
        || longint'(second - first) != u_axil.last_ar_cycle - first_cycle)
      fail($sformatf("full queue: counter 7 of slice %0d went from %0d to %0d (responses %b, %b) over %0d cycles with no index free",
                     slice, first, second, first_resp, second_resp, u_axil.last_ar_cycle - first_cycle));

    rsp_ready_pct[STALLED] = 100;
    wait_answered(2000);
    end_probe();
  endtask

  // Each port stalls with its five places at the top held by lanes of one slice, while four of its lanes retire
  // into the lowest free slots of another slice in bank order. That slice offers them in turn from the slot
  // after the port's last offer, and the port takes one a cycle once it is ready again, so they must return as
  // a rotation of their slot order. Every port meets every slice, released once in each phase of the offers,
  // because the ports are released a cycle apart and a cycle later in the second half of the passes.
  task automatic egress_rotation();
    localparam int TOP_PLACES = 5;
    localparam int SLOTS = 4;
    localparam int LATENCY = 4;
    localparam int FILL_LEAD = 24;
    localparam int RELEASE = 44;
    localparam int PASSES = 4 * NUM_PORTS;
    cas_lane held[NUM_PORTS][$];
    cas_lane slots[$];
    cas_lane lane;
    int unsigned returned[$];
    int test_slice;
    int first;
    bit in_turn;
    longint start;

    begin_probe(LATENCY);
    for (int pass = 0; pass < PASSES; pass++) begin
      @(negedge core_clk);
      start = cycle;
      probe_lanes.delete();
      for (int port = 0; port < NUM_PORTS; port++) begin
        test_slice = NUM_PORTS * (pass / NUM_PORTS % 2) + (port + pass) % NUM_PORTS;
        held[port] = {};
        return_log[port] = {};
        rsp_ready_pct[port] = 0;
        for (int index = 0; index < TOP_PLACES; index++)
          push_lane(port, fresh_addr((test_slice + NUM_PORTS) % NUM_SLICES), 0);
        for (int index = 0; index < SLOTS; index++)
          push_lane(port, fresh_addr(test_slice), start + FILL_LEAD, 0, 1);
      end
      log_returns = 1;
      while (cycle < start + RELEASE)
        @(negedge core_clk);
      for (int step = 0; step <= NUM_PORTS; step++) begin
        for (int port = 0; port < NUM_PORTS; port++)
          if (port + pass / (PASSES / 2) == step)
            rsp_ready_pct[port] = 100;
        @(negedge core_clk);
      end
      wait_answered(400);
      log_returns = 0;

      // slot order is the order of the bank's answers
      foreach (probe_lanes[index]) begin
        lane = probe_lanes[index];
        for (int place = 0; place <= held[lane.port].size(); place++)
          if (place == held[lane.port].size() || answered_at[held[lane.port][place].serial] > answered_at[lane.serial]) begin
            slots = held[lane.port];
            slots.insert(place, lane);
            held[lane.port] = slots;
            break;
          end
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        test_slice = NUM_PORTS * (pass / NUM_PORTS % 2) + (port + pass) % NUM_PORTS;
        returned.delete();
        for (int index = 0; index < return_log[port].size(); index++)
          for (int place = 0; place < held[port].size(); place++)
            if (held[port][place].serial == return_log[port][index])
              returned.push_back(place);
        in_turn = held[port].size() == SLOTS && returned.size() == SLOTS;
        first = in_turn ? returned[0] : 0;
        foreach (returned[index])
          in_turn &= returned[index] == (first + index) % SLOTS;
        if (!in_turn)
          fail($sformatf("egress rotation: port %0d returned the lanes held in slice %0d, numbered in the order of their bank answers, as %p",
                         port, test_slice, returned));
      end
    end
    end_probe();
  endtask

  // register access, counters, SLVERR
  task automatic run_axil();
    bit [11:0] unmapped[$] = {12'h010, 12'h014, 12'h0fc, 12'h200, 12'h204, 12'h7fc, 12'hffc};
    int unsigned taken;

    power_up_reset();
    read_settings();

    // whole and partial writes in every channel order
    write_register(BACKOFF, 32'h1234_5678);
    read(BACKOFF);
    write_register(BACKOFF, 32'h0000_ab00, 4'b0010);
    read(BACKOFF);
    write_register(BACKOFF, 32'h0000_00c3, 4'b0001);
    read(BACKOFF);
    write_register(BACKOFF, 32'h0000_0011, 4'b0000);
    read(BACKOFF);
    write_register(AGE_LIMIT, 32'hffff_ff21);
    read(AGE_LIMIT);
    write_register(AGE_LIMIT, 32'h0000_0099, 4'b1110);
    read(AGE_LIMIT);
    write_register(CTRL, 32'hffff_fffe);
    read(CTRL);
    write_register(CTRL, 32'h0000_0001, 4'b0001);
    read(CTRL);
    for (int round = 0; round < 6; round++) begin
      write_register(round % 2 ? BACKOFF : AGE_LIMIT, $urandom, 4'($urandom));
      read(round % 2 ? BACKOFF : AGE_LIMIT);
    end

    // read-only and unmapped addresses
    write_register(STATUS, 32'h1);
    write_register(counter_addr(0, 0), 32'h55);
    write_register(counter_addr(7, 7), 32'h55);
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hffff_ffff);
      read(unmapped[index]);
    end
    read_settings();

    // CTRL.enable holds every port, lanes already taken complete
    write_register(BACKOFF, 6);
    start_traffic(80);
    idle(200);
    write_register(CTRL, 0);
    idle(60);
    stop_traffic();
    for (int port = 0; port < NUM_PORTS; port++)
      push_lane(port, fresh_addr(port), 0);
    idle(400);
    if (model.pending() != 0)
      fail($sformatf("%0d lanes still open 400 cycles after CTRL.enable was cleared", model.pending()));
    taken = model.next_serial;
    idle(100);
    if (model.next_serial != taken)
      fail("a lane was taken while CTRL.enable was 0");
    write_register(CTRL, 1);
    wait_answered(500);

    // known counts in every slice, then every counter; counter 5 is read before as well, since no slice
    // runs short of credits on so few lanes
    idle(QUIET_CYCLES + 10);
    for (int slice = 0; slice < NUM_SLICES; slice++)
      read(counter_addr(slice, 5));
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      nack_pct[slice] = slice * 5;
      for (int lane = 0; lane <= slice; lane++)
        push_lane(lane % NUM_PORTS, fresh_addr(slice), 0);
    end
    wait_answered(2000);
    idle(QUIET_CYCLES + 10);
    for (int slice = 0; slice < NUM_SLICES; slice++)
      read_counters(slice);

    // counters read under traffic
    start_traffic(50);
    for (int round = 0; round < 24; round++)
      read(counter_addr($urandom_range(0, 7), $urandom_range(0, 7)));
    drain();
    idle(QUIET_CYCLES + 10);
    for (int slice = 0; slice < NUM_SLICES; slice++)
      read_counters(slice);
  endtask

  // core reset alone, in mid-traffic
  task automatic run_core_reset();
    bit [31:0] data;
    bit [1:0] resp;
    bit done;

    power_up_reset();
    write_register(BACKOFF, 5);
    write_register(AGE_LIMIT, 33);

    for (int round = 0; round < 4; round++) begin
      nack_pct = '{10, 10, 10, 10, 10, 10, 10, 10};
      start_traffic(60);
      idle($urandom_range(150, 400));
      stop_traffic();
      core_reset(round == 0 ? CORE_RESET_EDGES : $urandom_range(CORE_RESET_EDGES, 14));
      idle(12);
      start_traffic(60);
      idle(100);
    end
    stop_traffic();

    // register access during a long core reset
    fork
      core_reset(60, 0);
      begin
        idle(12);
        read(STATUS);
        write_register(BACKOFF, 9);
        read(counter_addr(3, 0));
        read(BACKOFF);
      end
    join
    idle(20);
    read_settings();
    drain();

    // a counter read under way when the reset starts
    for (int round = 0; round < 3; round++) begin
      fork
        read(counter_addr(round + 1, 0));
        begin
          idle(4 + 2 * round);
          core_reset(CORE_RESET_EDGES, 0);
        end
      join
      idle(30);
    end

    // settings kept, counters cleared
    read_settings();
    idle(QUIET_CYCLES + 10);
    for (int slice = 0; slice < NUM_SLICES; slice++)
      read_counters(slice);

    // CTRL.enable kept over a reset
    write_register(CTRL, 0);
    idle(20);
    core_reset(CORE_RESET_EDGES, 0);
    push_lane(0, fresh_addr(1), 0);
    idle(60);
    if (model.pending() != 0)
      fail("a lane was taken after a core reset while CTRL.enable was 0");
    write_register(CTRL, 1);
    wait_answered(500);

    start_traffic(40);
    nack_pct = '{20, 20, 20, 20, 20, 20, 20, 20};
    idle(300);
    drain();
    idle(QUIET_CYCLES + 10);
    read_counters(0);
    read_counters(6);
  endtask

  // AXI reset alone, in mid-traffic
  task automatic run_axil_reset();
    int returned_before[NUM_PORTS];

    power_up_reset();

    // slices 6 and 7 hold known counts and stay quiet
    for (int lane = 0; lane < 3; lane++)
      push_lane(lane % NUM_PORTS, fresh_addr(6), 0);
    for (int lane = 0; lane < 5; lane++)
      push_lane(lane % NUM_PORTS, fresh_addr(7), 0);
    wait_answered(500);
    for (int port = 0; port < NUM_PORTS; port++)
      slice_mask[port] = 8'h3f;
    nack_pct = '{10, 10, 10, 10, 10, 10, 0, 0};
    start_traffic(50);
    idle(QUIET_CYCLES + 20);

    for (int round = 0; round < 6; round++) begin
      write_register(BACKOFF, 20 + round);
      write_register(AGE_LIMIT, 40);
      returned_before = port_returns;
      fork
        if (round % 2)
          read(counter_addr(7, 0));
        else
          write_register(round % 4 ? AGE_LIMIT : CTRL, 32'h5a);
        begin
          u_axil.idle_edges(round);
          axil_reset(AXIL_RESET_EDGES);
          read(counter_addr(6, 0));
        end
      join
      for (int port = 0; port < NUM_PORTS; port++)
        if (port_returns[port] - returned_before[port] < 5)
          fail($sformatf("port %0d returned %0d lanes across an AXI reset", port, port_returns[port] - returned_before[port]));
      read_settings();
      read(counter_addr(7, 0));
      u_axil.idle_edges($urandom_range(0, 5));
    end
    drain();
    read_counters(6);
    read_counters(7);
  endtask

  // both resets at their minimum length, from a random state
  task automatic run_both_reset();
    power_up_reset(CORE_RESET_EDGES, AXIL_RESET_EDGES);
    read_settings();

    for (int round = 0; round < 5; round++) begin
      int core_delay;
      int axil_delay;
      for (int bank = 0; bank < NUM_SLICES; bank++)
        nack_pct[bank] = $urandom_range(0, 30);
      for (int port = 0; port < NUM_PORTS; port++)
        rsp_ready_pct[port] = $urandom_range(40, 100);
      latency_min = $urandom_range(1, 10);
      credit_delay_max = $urandom_range(0, 1) * 30;
      hot_addrs = {fresh_addr($urandom_range(0, 7)), fresh_addr($urandom_range(0, 7))};
      hot_pct = $urandom_range(0, 40);
      write_register(BACKOFF, $urandom_range(1, 30));
      write_register(CTRL, 1);
      start_traffic($urandom_range(30, 90));
      idle($urandom_range(100, 400));
      stop_traffic();

      // start together, end together, core inside, then a random overlap
      case (round)
        0: begin core_delay = 0; axil_delay = 0; end
        1: begin core_delay = 2 * AXIL_RESET_EDGES - CORE_RESET_EDGES; axil_delay = 0; end
        2: begin core_delay = 10; axil_delay = 0; end
        default: begin core_delay = $urandom_range(0, 40); axil_delay = $urandom_range(0, 12); end
      endcase
      fork
        begin
          repeat (core_delay) @(posedge core_clk);
          core_reset(CORE_RESET_EDGES);
        end
        begin
          u_axil.idle_edges(axil_delay);
          axil_reset(AXIL_RESET_EDGES);
          read(counter_addr(round % NUM_SLICES, 0));
        end
        read(counter_addr(7, 1));
      join
      drain();
      read_settings();
      idle(QUIET_CYCLES + 10);
      read_counters($urandom_range(0, 7));
      latency_min = 1;
    end
  endtask

  // a reset in each cycle of a transfer between the clocks
  task automatic run_reset_xfer();
    int span;
    bit [31:0] data;
    bit [1:0] resp;
    bit done;

    power_up_reset();
    read(counter_addr(0, 0));
    span = int'(u_axil.last_r_cycle - u_axil.last_ar_cycle) + 4;

    // core reset in each cycle of a counter read
    for (int offset = 0; offset <= span; offset++) begin
      int slice = offset % NUM_SLICES;
      for (int lane = 0; lane <= offset % 4; lane++)
        push_lane(lane, fresh_addr(slice), 0);
      wait_answered(300);
      idle(QUIET_CYCLES + 4);
      fork
        read(counter_addr(slice, 0));
        begin
          @(posedge axil_clk);
          repeat (offset) @(posedge core_clk);
          core_reset(CORE_RESET_EDGES);
        end
      join
      wait_answered(300);
      idle(QUIET_CYCLES + 4);
      read(counter_addr((slice + 1) % NUM_SLICES, 0));
    end

    // AXI reset in each cycle of a counter read
    for (int slice = 0; slice < NUM_SLICES; slice++)
      for (int lane = 0; lane <= slice; lane++)
        push_lane(lane % NUM_PORTS, fresh_addr(slice), 0);
    wait_answered(500);
    idle(QUIET_CYCLES + 4);
    for (int offset = 0; offset <= span; offset++) begin
      fork
        read(counter_addr(offset % NUM_SLICES, 0));
        begin
          @(posedge axil_clk);
          repeat (offset) @(posedge core_clk);
          axil_reset(AXIL_RESET_EDGES);
          read(counter_addr((offset + 3) % NUM_SLICES, 0));
        end
      join
    end

    // core reset in each cycle of a settings write
    for (int offset = 0; offset <= 12; offset++) begin
      bit [ADDR_W-1:0] addr = fresh_addr(offset % NUM_SLICES);
      fork
        write_register(BACKOFF, 10 + offset);
        begin
          repeat (offset) @(posedge core_clk);
          core_reset(CORE_RESET_EDGES, 0);
        end
      join
      idle(16);
      read(BACKOFF);
      nack_left[addr] = 1;
      push_lane(offset % NUM_PORTS, addr, 0);
      wait_answered(400);

      fork
        write_register(CTRL, offset % 2);
        begin
          repeat (offset) @(posedge core_clk);
          core_reset(CORE_RESET_EDGES, 0);
        end
      join
      idle(40);
      read(CTRL);
      write_register(CTRL, 1);
    end
    drain();
  endtask

  // mixed random traffic
  task automatic run_random();
    power_up_reset();
    for (int epoch = 0; epoch < 12; epoch++) begin
      for (int bank = 0; bank < NUM_SLICES; bank++)
        nack_pct[bank] = $urandom_range(0, 3) == 0 ? $urandom_range(0, 60) : $urandom_range(0, 10);
      for (int port = 0; port < NUM_PORTS; port++) begin
        rsp_ready_pct[port] = $urandom_range(0, 2) == 0 ? $urandom_range(20, 100) : 100;
        slice_mask[port] = $urandom_range(0, 3) == 0 ? 8'($urandom_range(1, 255)) : 8'hff;
        offer_pct[port] = $urandom_range(0, 100);
      end
      latency_min = $urandom_range(1, BANK_ROUND_TRIP);
      latency_max = $urandom_range(latency_min, BANK_ROUND_TRIP);
      credit_delay_max = $urandom_range(0, 2) == 0 ? $urandom_range(1, 40) : 0;
      hot_addrs.delete();
      repeat ($urandom_range(0, 4))
        hot_addrs.push_back(fresh_addr($urandom_range(0, 7)));
      hot_pct = $urandom_range(0, 60);
      match_pct = $urandom_range(0, 100);
      if ($urandom_range(0, 3) == 0) begin
        storm_line = hot_addrs.size() ? hot_addrs[0][ADDR_W-1:6] : '0;
        storm_until = cycle + $urandom_range(50, 300);
      end
      if ($urandom_range(0, 1))
        write_register(BACKOFF, $urandom_range(0, 40));
      if ($urandom_range(0, 2) == 0)
        write_register(AGE_LIMIT, $urandom_range(0, 255));

      for (int step = 0; step < 8; step++) begin
        case ($urandom_range(0, 9))
          0: read(counter_addr($urandom_range(0, 7), $urandom_range(0, 7)));
          1: read(STATUS);
          2: write_register(CTRL, 0);
          3: write_register(CTRL, 1);
          4: if ($urandom_range(0, 3) == 0)
               core_reset($urandom_range(CORE_RESET_EDGES, 20));
          5: if ($urandom_range(0, 3) == 0)
               axil_reset($urandom_range(AXIL_RESET_EDGES, 24));
          default: idle($urandom_range(10, 80));
        endcase
      end
      write_register(CTRL, 1);
      idle($urandom_range(100, 300));
    end
    drain();
    read_settings();
    idle(QUIET_CYCLES + 10);
    for (int slice = 0; slice < NUM_SLICES; slice++)
      read_counters(slice);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("drain_epoch=%d", drain_epoch));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    axil_phase = 1'($urandom);
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
    join_none

    case (test_name)
      "workload": run_workload();
      "same_address": run_same_address();
      "hot_nack": run_hot_nack();
      "full": run_full();
      "no_credit": run_no_credit();
      "rsp_stall": run_rsp_stall();
      "axil": run_axil();
      "core_reset": run_core_reset();
      "axil_reset": run_axil_reset();
      "both_reset": run_both_reset();
      "reset_xfer": run_reset_xfer();
      "random": run_random();
      "drain": run_drain();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    drain();
    finish_bench();
  end

endmodule
