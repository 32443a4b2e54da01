const
  LANES: 3;
  ADDRS: 2;
  CREDITS: 2;
  RESETS: 2;

type
  lane_t: scalarset(LANES);
  -- the bank id is the table entry and an address has one entry, so messages are indexed by address
  addr_t: scalarset(ADDRS);
  value_t: 0..1;
  credit_t: 0..CREDITS;
  length_t: 0..LANES;
  position_t: 0..LANES-1;

  lane_state_t: enum { IDLE, LINKED, HEAD, BACKOFF, AT_BANK };

  -- core reset: the bank end sees core_rst_n directly, the slice through its pipeline
  phase_t: enum { RUN, BANK_RESET, SLICE_RESET, BANK_RELEASED };

  lane_r: record
    state: lane_state_t;
    addr: addr_t;
    compare: value_t;
    swap: value_t;
    has_next: boolean;
    next: lane_t;
  end;

  entry_r: record
    valid: boolean;
    head: lane_t;
    tail: lane_t;
  end;

  request_r: record
    valid: boolean;
    compare: value_t;
    swap: value_t;
    lane: lane_t;
  end;

  response_r: record
    valid: boolean;
    nack: boolean;
    data: value_t;
  end;

  order_r: record
    length: length_t;
    lanes: array[position_t] of lane_t;
  end;

var
  phase: phase_t;
  resets_left: 0..RESETS;

  -- slice
  lane: array[lane_t] of lane_r;
  entry: array[addr_t] of entry_r;
  credits: credit_t;

  -- wires
  request: array[addr_t] of request_r;
  response: array[addr_t] of response_r;
  credit_pulses: credit_t;

  -- bank end
  granted: credit_t;
  owed: credit_t;
  memory: array[addr_t] of value_t;

  -- reference: acceptance order and execution results
  order: array[addr_t] of order_r;
  executed: array[lane_t] of boolean;
  result: array[lane_t] of value_t;

procedure clear_lane(l: lane_t);
begin
  lane[l].state := IDLE;
  undefine lane[l].addr;
  undefine lane[l].compare;
  undefine lane[l].swap;
  lane[l].has_next := false;
  undefine lane[l].next;
  executed[l] := false;
  undefine result[l];
end;

procedure clear_entry(a: addr_t);
begin
  entry[a].valid := false;
  undefine entry[a].head;
  undefine entry[a].tail;
end;

procedure clear_request(a: addr_t);
begin
  request[a].valid := false;
  undefine request[a].compare;
  undefine request[a].swap;
  undefine request[a].lane;
end;

procedure clear_response(a: addr_t);
begin
  response[a].valid := false;
  undefine response[a].nack;
  undefine response[a].data;
end;

procedure clear_order(a: addr_t);
begin
  order[a].length := 0;
  undefine order[a].lanes;
end;

procedure pop_order(a: addr_t);
begin
  for p: position_t do
    if p + 1 < order[a].length then
      order[a].lanes[p] := order[a].lanes[p + 1];
    end;
  end;
  undefine order[a].lanes[order[a].length - 1];
  order[a].length := order[a].length - 1;
end;

procedure reset_slice();
begin
  for l: lane_t do
    clear_lane(l);
  end;
  for a: addr_t do
    clear_entry(a);
    clear_order(a);
  end;
  credits := 0;
end;

function slice_running(): boolean;
begin
  return phase = RUN | phase = BANK_RESET;
end;

function bank_running(): boolean;
begin
  return phase = RUN | phase = BANK_RELEASED;
end;

function requests_on_wire(): length_t;
var count: length_t;
begin
  count := 0;
  for a: addr_t do
    if request[a].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function wires_empty(): boolean;
begin
  if credit_pulses != 0 then
    return false;
  end;
  for a: addr_t do
    if request[a].valid | response[a].valid then
      return false;
    end;
  end;
  return true;
end;

startstate "after reset"
begin
  phase := RUN;
  resets_left := RESETS;
  reset_slice();
  for a: addr_t do
    clear_request(a);
    clear_response(a);
    memory[a] := 0;
  end;
  credit_pulses := 0;
  granted := 0;
  owed := CREDITS;
end;

-- cluster side

ruleset l: lane_t; a: addr_t; c: value_t do
  rule "lane accepted"
    phase = RUN & lane[l].state = IDLE
  ==>
  begin
    lane[l].addr := a;
    lane[l].compare := c;
    lane[l].swap := 1 - c;
    order[a].lanes[order[a].length] := l;
    order[a].length := order[a].length + 1;

    if entry[a].valid then
      cover "lane links behind a waiting lane" lane[entry[a].tail].state = LINKED;
      lane[entry[a].tail].has_next := true;
      lane[entry[a].tail].next := l;
      entry[a].tail := l;
      lane[l].state := LINKED;
    else
      entry[a].valid := true;
      entry[a].head := l;
      entry[a].tail := l;
      lane[l].state := HEAD;
    end;
  end;
end;

-- slice side

ruleset a: addr_t do
  rule "head issued"
    slice_running() & entry[a].valid & lane[entry[a].head].state = HEAD & credits > 0
  ==>
  var h: lane_t;
  begin
    h := entry[a].head;
    assert !request[a].valid & !response[a].valid "two lanes of one address at the bank";
    credits := credits - 1;
    lane[h].state := AT_BANK;

    -- from the cycle after E_a the top holds bank_req_valid low
    if phase = BANK_RESET then
      cover "request dropped during reset" true;
    else
      request[a].valid := true;
      request[a].compare := lane[h].compare;
      request[a].swap := lane[h].swap;
      request[a].lane := h;
    end;
  end;
end;

rule "credit taken"
  credit_pulses > 0
==>
begin
  credit_pulses := credit_pulses - 1;
  if slice_running() then
    assert credits < CREDITS "credit counter overrun";
    credits := credits + 1;
  else
    cover "credit pulse dropped in slice reset" true;
  end;
end;

ruleset a: addr_t do
  rule "response taken"
    response[a].valid
  ==>
  var h: lane_t;
  begin
    if slice_running() then
      assert entry[a].valid "response to an empty entry";
      h := entry[a].head;
      assert lane[h].state = AT_BANK "response to a head that is not at the bank";

      if response[a].nack then
        assert !executed[h] "NACK of an executed lane";
        cover "NACK with a younger lane waiting" lane[h].has_next;
        lane[h].state := BACKOFF;
      else
        assert executed[h] & result[h] = response[a].data "lane got a value other than memory at its execution";
        assert order[a].lanes[0] = h "lane completed out of acceptance order";
        pop_order(a);
        if lane[h].has_next then
          entry[a].head := lane[h].next;
          lane[lane[h].next].state := HEAD;
        else
          clear_entry(a);
        end;
        clear_lane(h);
      end;
    else
      cover "response dropped in slice reset" true;
    end;
    clear_response(a);
  end;
end;

ruleset l: lane_t do
  rule "backoff expired"
    slice_running() & lane[l].state = BACKOFF
  ==>
  begin
    lane[l].state := HEAD;
  end;
end;

-- bank side

ruleset a: addr_t; nack: boolean do
  rule "bank executes request"
    request[a].valid
  ==>
  var h: lane_t;
  begin
    if !bank_running() then
      cover "request dropped at the bank end in reset" true;
    else
      assert granted > 0 "request without a credit";
      assert !response[a].valid "two lanes of one address at the bank";
      granted := granted - 1;
      owed := owed + 1;
      h := request[a].lane;
      response[a].valid := true;
      response[a].nack := nack;
      if !nack then
        assert order[a].length > 0 "request of a lane that the slice no longer holds";
        assert order[a].lanes[0] = h "lane executed out of acceptance order";
        assert !executed[h] "lane executed twice";
        executed[h] := true;
        result[h] := memory[a];
        response[a].data := memory[a];
        if memory[a] = request[a].compare then
          memory[a] := request[a].swap;
        end;
      end;
    end;
    clear_request(a);
  end;
end;

rule "bank returns credit"
  phase = RUN & owed > 0
==>
begin
  owed := owed - 1;
  granted := granted + 1;
  credit_pulses := credit_pulses + 1;
end;

-- core reset
-- resets are counted because an unlimited reset would satisfy every liveness property

rule "reset at bank end (E_a)"
  phase = RUN & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  phase := BANK_RESET;
  granted := 0;
  owed := 0;
end;

rule "reset reaches slice"
  phase = BANK_RESET
==>
begin
  phase := SLICE_RESET;
  reset_slice();
end;

-- the minimum assertion length covers the pipelines between bank and slice
rule "reset released at bank end (E_d)"
  phase = SLICE_RESET & wires_empty()
==>
begin
  phase := BANK_RELEASED;
  owed := CREDITS;
end;

rule "slice leaves reset"
  phase = BANK_RELEASED
==>
begin
  phase := RUN;
end;

-- properties

invariant "credits conserved"
  phase = RUN ->
    (credits + credit_pulses + requests_on_wire() = granted & granted + owed = CREDITS);

invariant "one lane of an address at the bank"
  forall a: addr_t do
    forall l: lane_t do
      forall m: lane_t do
        (lane[l].state = AT_BANK & lane[m].state = AT_BANK & lane[l].addr = a & lane[m].addr = a) -> l = m
      end
    end
  end;

invariant "only the head is at the bank"
  forall l: lane_t do
    lane[l].state = AT_BANK -> (entry[lane[l].addr].valid & entry[lane[l].addr].head = l)
  end;

invariant "chain is acceptance order"
  forall a: addr_t do
    entry[a].valid -> (order[a].length > 0 & entry[a].head = order[a].lanes[0]
                       & entry[a].tail = order[a].lanes[order[a].length - 1])
  end;

invariant "links follow acceptance order"
  forall a: addr_t do
    forall p: position_t do
      p + 1 < order[a].length ->
        (lane[order[a].lanes[p]].has_next & lane[order[a].lanes[p]].next = order[a].lanes[p + 1])
    end
  end;

ruleset l: lane_t do
  liveness "every accepted lane completes"
    lane[l].state = IDLE;
end;
