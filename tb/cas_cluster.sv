module cas_cluster
  import cas_pkg::*;
  import cas_ref_model_pkg::*;
  import cas_bench_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  output logic              req_valid,
  input  logic              req_ready,
  output logic [ADDR_W-1:0] req_addr,
  output logic [DATA_W-1:0] req_compare,
  output logic [DATA_W-1:0] req_swap,
  output logic [TAG_W-1:0]  req_tag,
  input  logic              rsp_valid,
  output logic              rsp_ready,
  input  logic [DATA_W-1:0] rsp_data,
  input  logic [TAG_W-1:0]  rsp_tag
);

  localparam int READY_LOW_THROUGH = 5;
  localparam int READY_HIGH_BY = 8;

  int since_release = -1;
  bit low_before = 0;
  bit seeded = 0;
  bit taken_since_release = 0;
  bit pending = 0;
  lane_request_t current;
  bit [TAG_W-1:0] next_tag = '0;
  bit held_response = 0;
  bit [DATA_W-1:0] held_data = '0;
  bit [TAG_W-1:0] held_tag = '0;

  initial begin
    req_valid = 0;
    req_addr = '0;
    req_compare = '0;
    req_swap = '0;
    req_tag = '0;
    rsp_ready = 0;
  end

  always @(posedge core_clk) begin
    cas_lane lane;

    // a simulator may seed the processes of every instance of a module alike, which gives all of them one
    // random stream: each instance reseeds its own from its index in its first cycle
    if (!seeded) begin
      void'($urandom($urandom + INDEX * 32'h9e3779b9));
      seeded = 1;
    end

    if (!core_rst_n) begin
      if (low_before) begin
        if (req_ready)
          fail($sformatf("cl%0d_req_ready is high during the core reset", INDEX));
        if (rsp_valid)
          fail($sformatf("cl%0d_rsp_valid is high during the core reset", INDEX));
      end else begin
        // the cluster shares the core reset, so its lane on offer is void
        pending = 0;
        script[INDEX].delete();
      end
      low_before = 1;
      since_release = -1;
      taken_since_release = 0;
      held_response = 0;
    end else begin
      low_before = 0;
      since_release++;

      // readies after the reset
      if (since_release <= READY_LOW_THROUGH && req_ready)
        fail($sformatf("cl%0d_req_ready is high %0d edges after the core reset ended", INDEX, since_release));
      if (since_release <= READY_LOW_THROUGH && rsp_valid)
        fail($sformatf("cl%0d_rsp_valid is high %0d edges after the core reset ended", INDEX, since_release));
      if (since_release == READY_HIGH_BY && ctrl_enable && cycle - ctrl_changed > 4 * READY_HIGH_BY && !taken_since_release && !req_ready)
        fail($sformatf("cl%0d_req_ready is still low %0d edges after the core reset ended", INDEX, READY_HIGH_BY));
      if (!ctrl_enable && cycle - ctrl_changed > 2 * READY_HIGH_BY && req_ready)
        fail($sformatf("cl%0d_req_ready is high while CTRL.enable is 0", INDEX));

      // request handshake
      if (req_valid && req_ready) begin
        lane = model.accept(INDEX, req_tag, req_addr, req_compare, req_swap, cycle);
        accepted_count[slice_of(req_addr)]++;
        note_event(slice_of(req_addr));
        if (measure_ports)
          port_accepts[INDEX]++;
        if (current.probe)
          probe_lanes.push_back(lane);
        pending = 0;
        taken_since_release = 1;
      end else if (pending && current.deadline && since_release == READY_HIGH_BY) begin
        fail($sformatf("cl%0d: lane offered from the end of the core reset is not taken by edge %0d", INDEX, READY_HIGH_BY));
      end

      // response handshake
      if (held_response && (!rsp_valid || rsp_tag != held_tag || rsp_data != held_data))
        fail($sformatf("cl%0d: response tag %h changed or dropped while cl%0d_rsp_ready was low", INDEX, held_tag, INDEX));
      held_response = rsp_valid && !rsp_ready;
      held_tag = rsp_tag;
      held_data = rsp_data;
      if (rsp_valid && rsp_ready) begin
        lane = model.respond(INDEX, rsp_tag, rsp_data);
        if (lane != null) begin
          returned_count[slice_of(lane.addr)]++;
          note_event(slice_of(lane.addr));
          if (log_returns)
            return_log[INDEX].push_back(lane.serial);
        end
        port_returns[INDEX]++;
        last_return = cycle;
      end
      collect_model_errors();
    end

    // next lane
    if (!pending) begin
      if (script[INDEX].size() != 0 && script[INDEX][0].not_before <= cycle + 1) begin
        current = script[INDEX].pop_front();
        pending = 1;
      end else if (core_rst_n && offer_pct[INDEX] > 0 && $urandom_range(0, 99) < offer_pct[INDEX]) begin
        current = random_request(INDEX);
        pending = 1;
      end
      if (pending)
        next_tag++;
    end
    cluster_busy[INDEX] = pending;
    req_valid <= pending;
    req_tag <= next_tag;
    if (pending) begin
      req_addr <= current.addr;
      req_compare <= current.compare;
      req_swap <= current.swap;
    end else if (!quiet_payload) begin
      req_addr <= ADDR_W'({$urandom, $urandom});
      req_compare <= {$urandom, $urandom};
      req_swap <= {$urandom, $urandom};
    end
    rsp_ready <= $urandom_range(0, 99) < rsp_ready_pct[INDEX];
  end

endmodule
