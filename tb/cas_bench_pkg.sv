package cas_bench_pkg;

  import cas_pkg::*;
  import cas_ref_model_pkg::*;

  cas_ref_model model = new;

  longint cycle = 0;
  int errors = 0;
  localparam int MOST_SHOWN = 40;

  function automatic void fail(string text);
    errors++;
    if (errors <= MOST_SHOWN)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
    else if (errors == MOST_SHOWN + 1)
      $display("ERROR further errors are counted but not shown");
  endfunction

  function automatic void collect_model_errors();
    while (model.errors.size() != 0)
      fail(model.errors.pop_front());
  endfunction

  // cluster traffic
  typedef struct {
    bit [ADDR_W-1:0] addr;
    bit [DATA_W-1:0] compare;
    bit [DATA_W-1:0] swap;
    longint not_before;
    bit deadline;
    bit probe;
  } lane_request_t;

  lane_request_t script[NUM_PORTS][$];
  int offer_pct[NUM_PORTS] = '{default: 0};
  int rsp_ready_pct[NUM_PORTS] = '{100, 100, 100, 100};
  bit [NUM_SLICES-1:0] slice_mask[NUM_PORTS] = '{8'hff, 8'hff, 8'hff, 8'hff};
  int hot_pct = 0;
  bit [ADDR_W-1:0] hot_addrs[$];
  int match_pct = 50;
  bit [DATA_W-1:0] guess[bit [ADDR_W-1:0]];
  int unsigned fresh_count = 0;

  // bank behaviour
  int latency_min = 1;
  int latency_max = BANK_ROUND_TRIP;
  int nack_pct[NUM_SLICES] = '{default: 0};
  bit [ADDR_W-1:6] storm_line = '0;
  longint storm_until = -1;
  int nack_left[bit [ADDR_W-1:0]];
  bit credit_hold[NUM_SLICES] = '{default: 0};
  int credit_release[NUM_SLICES] = '{default: 0};
  int slice_credits[NUM_SLICES] = '{default: 0};
  int credit_delay_max = 0;

  // answer edges planned by address, and the edges at which each lane's slice sampled its success
  longint answer_when[bit [ADDR_W-1:0]];
  longint answered_at[int unsigned];

  // expected register state
  bit ctrl_enable = 1;

  // idle buses hold their payload while nothing is valid, as a parked cluster and bank do
  bit quiet_payload = 0;
  longint ctrl_changed = -1000;

  // core reset edges, for the checks that span one
  longint core_reset_start = -1;
  longint core_reset_end = -1;
  bit core_in_reset = 1;

  // event counts since the last core reset, one set a slice
  int unsigned accepted_count[NUM_SLICES] = '{default: 0};
  int unsigned issued_count[NUM_SLICES] = '{default: 0};
  int unsigned nack_count[NUM_SLICES] = '{default: 0};
  int unsigned returned_count[NUM_SLICES] = '{default: 0};
  int unsigned retry_count[NUM_SLICES] = '{default: 0};
  longint last_event[NUM_SLICES] = '{default: 0};
  bit busy_since_reset[NUM_SLICES] = '{default: 0};
  // the last cycle in which a slice may have held no bank credit (see cas_bank)
  longint credit_low_cycle[NUM_SLICES] = '{default: 0};

  // measurement windows
  bit measure_ports = 0;
  int unsigned port_accepts[NUM_PORTS] = '{default: 0};
  bit measure_issue = 0;
  int unsigned bank_issues[NUM_SLICES] = '{default: 0};
  cas_lane probe_lanes[$];
  bit log_issues = 0;
  cas_lane issue_log[NUM_SLICES][$];
  bit cluster_busy[NUM_PORTS] = '{default: 0};
  bit log_returns = 0;
  int unsigned return_log[NUM_PORTS][$];
  int port_returns[NUM_PORTS] = '{default: 0};
  longint last_return = 0;

  function automatic int slice_of(bit [ADDR_W-1:0] addr);
    return int'(addr[BANK_SEL_LSB +: BANK_SEL_W]);
  endfunction

  function automatic void note_event(int slice);
    last_event[slice] = cycle;
    busy_since_reset[slice] = 1;
  endfunction

  function automatic void clear_counts();
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      accepted_count[slice] = 0;
      issued_count[slice] = 0;
      nack_count[slice] = 0;
      returned_count[slice] = 0;
      retry_count[slice] = 0;
      busy_since_reset[slice] = 0;
    end
  endfunction

  // an address not used before in the run, 8-byte aligned, in the given slice
  function automatic bit [ADDR_W-1:0] fresh_addr(int slice);
    bit [ADDR_W-1:0] addr;
    fresh_count++;
    addr[ADDR_W-1:9] = 31'(fresh_count * 32'h2545_F491) ^ 31'h1234_5678;
    addr[8:6] = 3'(slice);
    addr[5:3] = 3'($urandom);
    addr[2:0] = '0;
    return addr;
  endfunction

  function automatic bit [ADDR_W-1:0] addr_in_line(bit [ADDR_W-1:0] line_addr, int word);
    bit [ADDR_W-1:0] addr = line_addr;
    addr[5:3] = 3'(word);
    addr[2:0] = '0;
    return addr;
  endfunction

  // a swap value that also marks the lane, so that requests at the bank can be told apart
  function automatic lane_request_t make_request(bit [ADDR_W-1:0] addr, longint not_before = 0);
    lane_request_t request;
    bit [DATA_W-1:0] expected = guess.exists(addr) ? guess[addr] : model.read(addr);
    request.addr = addr;
    fresh_count++;
    request.swap = {$urandom, 16'($urandom), 16'(fresh_count)};
    if ($urandom_range(0, 99) < match_pct) begin
      request.compare = expected;
      guess[addr] = request.swap;
    end else begin
      request.compare = {$urandom, $urandom};
    end
    request.not_before = not_before;
    request.deadline = 0;
    request.probe = 0;
    return request;
  endfunction

  function automatic lane_request_t random_request(int port);
    int slice;
    bit [ADDR_W-1:0] addr;
    if (hot_addrs.size() != 0 && $urandom_range(0, 99) < hot_pct) begin
      addr = hot_addrs[$urandom_range(0, hot_addrs.size() - 1)];
    end else begin
      do
        slice = $urandom_range(0, NUM_SLICES - 1);
      while (!slice_mask[port][slice]);
      addr = fresh_addr(slice);
    end
    return make_request(addr);
  endfunction

  function automatic void push_lane(int port, bit [ADDR_W-1:0] addr, longint not_before = 0, bit deadline = 0, bit probe = 0);
    lane_request_t request = make_request(addr, not_before);
    request.deadline = deadline;
    request.probe = probe;
    script[port] = {script[port], request};
  endfunction

  function automatic void stop_traffic();
    for (int port = 0; port < NUM_PORTS; port++)
      offer_pct[port] = 0;
  endfunction

  function automatic void start_traffic(int pct);
    for (int port = 0; port < NUM_PORTS; port++)
      offer_pct[port] = pct;
  endfunction

  function automatic int scripted();
    int count = 0;
    for (int port = 0; port < NUM_PORTS; port++)
      count += script[port].size() + int'(cluster_busy[port]);
    return count;
  endfunction

endpackage
