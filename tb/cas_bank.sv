module cas_bank
  import cas_pkg::*;
  import cas_ref_model_pkg::*;
  import cas_bench_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              req_valid,
  input  logic [ADDR_W-1:0] req_addr,
  input  logic [DATA_W-1:0] req_compare,
  input  logic [DATA_W-1:0] req_swap,
  input  logic [ID_W-1:0]   req_id,
  output logic              credit,
  output logic              rsp_valid,
  output logic [ID_W-1:0]   rsp_id,
  output logic [DATA_W-1:0] rsp_data,
  output logic              rsp_nack
);

  localparam int FIRST_CREDIT = 8;
  localparam int LAST_CREDIT = FIRST_CREDIT + BANK_CREDITS - 1;
  // The slice's own credit count trails the credits counted here by the requests between its issue
  // decision and this bank's sample of them, and by the credit in its input register: never by more than
  // this. Above it the slice holds a credit.
  localparam int CREDIT_MARGIN = 4;

  int since_release = -1;
  bit low_before = 0;
  bit seeded = 0;
  int held = 0;
  int owed = 0;
  int due[longint];
  bit [ID_W-1:0] answer_at[longint];

  initial begin
    credit = 0;
    rsp_valid = 0;
    rsp_id = '0;
    rsp_data = '0;
    rsp_nack = 0;
  end

  function automatic longint free_slot(longint now);
    longint slot = now + longint'($urandom_range(latency_min, latency_max));
    while (answer_at.exists(slot) && slot < now + BANK_ROUND_TRIP)
      slot++;
    while (answer_at.exists(slot) && slot > now + 1)
      slot--;
    if (answer_at.exists(slot))
      fail($sformatf("bank %0d found no answer slot within %0d cycles", INDEX, BANK_ROUND_TRIP));
    return slot;
  endfunction

  // an answer that a directed case has placed at the edge where the slice samples it
  function automatic longint planned_slot(longint now, bit [ADDR_W-1:0] addr);
    longint slot = answer_when[addr];
    answer_when.delete(addr);
    if (slot <= now || slot > now + BANK_ROUND_TRIP || answer_at.exists(slot)) begin
      fail($sformatf("bank %0d cannot answer %h at cycle %0d", INDEX, addr, slot));
      return free_slot(now);
    end
    return slot;
  endfunction

  function automatic bit decide_nack(bit [ADDR_W-1:0] addr);
    if (storm_until >= cycle && addr[ADDR_W-1:6] == storm_line)
      return 1;
    if (nack_left.exists(addr) && nack_left[addr] > 0) begin
      nack_left[addr]--;
      return 1;
    end
    return $urandom_range(0, 99) < nack_pct[INDEX];
  endfunction

  always @(posedge core_clk) begin
    cas_lane lane;
    longint slot;
    bit [DATA_W-1:0] old_value;
    bit nack;
    bit [ID_W-1:0] id;

    // a simulator may seed the processes of every instance of a module alike, which gives all of them one
    // random stream: each instance reseeds its own from its index in its first cycle
    if (!seeded) begin
      void'($urandom($urandom + INDEX * 32'h9e3779b9));
      seeded = 1;
    end

    if (!core_rst_n) begin
      // answers in flight and owed credits are dropped
      if (low_before && req_valid)
        fail($sformatf("bank%0d_req_valid is high during the core reset", INDEX));
      low_before = 1;
      since_release = -1;
      held = 0;
      owed = 0;
      credit_low_cycle[INDEX] = cycle;
      due.delete();
      answer_at.delete();
      credit <= 0;
      rsp_valid <= 0;
      rsp_nack <= 0;
    end else begin
      low_before = 0;
      since_release++;

      // request, against the credits taken before this edge
      if (req_valid) begin
        if (held == 0)
          fail($sformatf("bank %0d got a request for %h without a credit", INDEX, req_addr));
        else
          held--;
        lane = model.issue(INDEX, int'(req_id), req_addr, req_compare, req_swap, cycle);
        issued_count[INDEX]++;
        note_event(INDEX);
        if (measure_issue)
          bank_issues[INDEX]++;
        if (lane != null && log_issues)
          issue_log[INDEX].push_back(lane);
        if (lane != null) begin
          if (lane.issues > 1)
            retry_count[INDEX]++;
          slot = answer_when.exists(req_addr) ? planned_slot(cycle, req_addr) : free_slot(cycle);
          answer_at[slot] = req_id;
          if (credit_delay_max > 0)
            slot = cycle + longint'($urandom_range(1, credit_delay_max));
          due[slot] = due.exists(slot) ? due[slot] + 1 : 1;
        end else begin
          due[cycle + 1] = due.exists(cycle + 1) ? due[cycle + 1] + 1 : 1;
        end
        collect_model_errors();
      end
      if (credit)
        held++;
      if (held > BANK_CREDITS)
        fail($sformatf("bank %0d counts %0d credits at the slice", INDEX, held));
      if (held <= CREDIT_MARGIN)
        credit_low_cycle[INDEX] = cycle;
      slice_credits[INDEX] = held;

      // answer for the next edge
      if (answer_at.exists(cycle + 1)) begin
        id = answer_at[cycle + 1];
        answer_at.delete(cycle + 1);
        lane = model.in_flight.exists(cas_ref_model::bank_key(INDEX, int'(id))) ? model.in_flight[cas_ref_model::bank_key(INDEX, int'(id))] : null;
        nack = lane != null && decide_nack(lane.addr);
        lane = model.answer(INDEX, int'(id), nack, cycle + 1, old_value);
        collect_model_errors();
        if (lane != null && !nack)
          answered_at[lane.serial] = cycle + 1;
        if (nack)
          nack_count[INDEX]++;
        note_event(INDEX);
        rsp_valid <= 1;
        rsp_id <= id;
        rsp_nack <= nack;
        rsp_data <= nack ? {$urandom, $urandom} : old_value;
      end else begin
        rsp_valid <= 0;
        if (!quiet_payload) begin
          rsp_id <= ID_W'($urandom);
          rsp_nack <= 1'($urandom);
          rsp_data <= {$urandom, $urandom};
        end
      end

      // the first 24 credits from the eighth edge after reset, then one a request
      if (due.exists(cycle + 1)) begin
        owed += due[cycle + 1];
        due.delete(cycle + 1);
      end
      if (since_release + 1 >= FIRST_CREDIT && since_release + 1 <= LAST_CREDIT) begin
        credit <= 1;
      end else if (owed > 0 && !credit_hold[INDEX]) begin
        credit <= 1;
        owed--;
      end else if (owed > 0 && credit_release[INDEX] > 0) begin
        credit <= 1;
        owed--;
        credit_release[INDEX]--;
      end else begin
        credit <= 0;
      end
    end
  end

endmodule
