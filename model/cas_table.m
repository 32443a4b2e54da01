const
  ENTRIES: 2;
  SLOTS: 4;
  ADDRS: 3;
  PORTS: 2;
  INGRESS: 2;

type
  -- entries and slots are taken lowest first, so only addresses and ports are symmetric
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  addr_t: scalarset(ADDRS);
  port_t: scalarset(PORTS);
  value_t: 0..1;
  length_t: 0..SLOTS;
  position_t: 0..SLOTS-1;
  ingress_t: 0..INGRESS-1;
  ingress_count_t: 0..INGRESS;

  response_kind_t: enum { NO_RESPONSE, DONE, NACK };

  link_r: record
    slot: slot_t;
    port: port_t;
  end;

  entry_r: record
    valid: boolean;
    addr: addr_t;
    head: slot_t;
    head_port: port_t;
    has_successor: boolean;
    successor: link_r;
    refill: boolean;
    tail: slot_t;
    in_flight: boolean;
    backoff: 0..1;
  end;

  lane_r: record
    valid: boolean;
    addr: addr_t;
    port: port_t;
  end;

  table_stage_r: record
    valid: boolean;
    addr: addr_t;
    port: port_t;
    match: array[entry_t] of boolean;
  end;

  -- registered read of D, with the write of the same edge captured beside it
  d_read_r: record
    valid: boolean;
    entry: entry_t;
    data: link_r;
    forward: boolean;
    forward_data: link_r;
  end;

  bank_r: record
    valid: boolean;
    addr: addr_t;
    slot: slot_t;
  end;

  order_r: record
    length: length_t;
    slots: array[position_t] of slot_t;
  end;

var
  entry: array[entry_t] of entry_r;
  written: array[entry_t] of boolean;

  -- retry queue: free map, macro A (address, port) and macro D (links)
  used: array[slot_t] of boolean;
  queue_addr: array[slot_t] of addr_t;
  queue_port: array[slot_t] of port_t;
  queue_link: array[slot_t] of link_r;
  d_read: d_read_r;

  ingress: array[ingress_t] of lane_r;
  table_stage: table_stage_r;

  bank: array[entry_t] of bank_r;
  memory: array[addr_t] of value_t;

  -- reference: acceptance order and execution results
  order: array[addr_t] of order_r;
  result: array[slot_t] of value_t;

procedure clear_entry(e: entry_t);
begin
  entry[e].valid := false;
  undefine entry[e].addr;
  undefine entry[e].head;
  undefine entry[e].head_port;
  entry[e].has_successor := false;
  undefine entry[e].successor;
  entry[e].refill := false;
  undefine entry[e].tail;
  entry[e].in_flight := false;
  entry[e].backoff := 0;
end;

procedure clear_slot(q: slot_t);
begin
  used[q] := false;
  undefine queue_addr[q];
  undefine queue_port[q];
  undefine queue_link[q];
  undefine result[q];
end;

procedure clear_d_read();
begin
  d_read.valid := false;
  undefine d_read.entry;
  undefine d_read.data;
  d_read.forward := false;
  undefine d_read.forward_data;
end;

procedure clear_table_stage();
begin
  table_stage.valid := false;
  undefine table_stage.addr;
  undefine table_stage.port;
  undefine table_stage.match;
end;

procedure clear_lane(i: ingress_t);
begin
  ingress[i].valid := false;
  undefine ingress[i].addr;
  undefine ingress[i].port;
end;

procedure clear_bank(e: entry_t);
begin
  bank[e].valid := false;
  undefine bank[e].addr;
  undefine bank[e].slot;
end;

function free_slots(): length_t;
var count: length_t;
begin
  count := 0;
  for q: slot_t do
    if !used[q] then
      count := count + 1;
    end;
  end;
  return count;
end;

function ingress_count(): ingress_count_t;
var count: ingress_count_t;
begin
  count := 0;
  for i: ingress_t do
    if ingress[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- ready counts every lane that will still take a queue index
function ingress_ready(): boolean;
var reserved: 0..INGRESS+1;
begin
  reserved := ingress_count();
  if table_stage.valid then
    reserved := reserved + 1;
  end;
  return ingress_count() < INGRESS & free_slots() > reserved;
end;

function can_respond(kind: response_kind_t; r: entry_t): boolean;
begin
  if kind = NO_RESPONSE then
    return r = 0;
  end;
  return bank[r].valid;
end;

function can_issue(issue: boolean; pick: entry_t): boolean;
begin
  if !issue then
    return pick = 0;
  end;
  return entry[pick].valid & !entry[pick].in_flight & entry[pick].backoff = 0;
end;

-- one firing is one core_clk cycle, computed from the registers at its start
procedure cycle(kind: response_kind_t; r: entry_t; issue: boolean; pick: entry_t);
var
  before: array[entry_t] of entry_r;
  links_before: array[slot_t] of link_r;
  used_before: array[slot_t] of boolean;
  bypass: array[entry_t] of boolean;
  match: array[entry_t] of boolean;
  retire: boolean;
  joins_retiring: boolean;
  d_write: boolean;
  d_write_slot: slot_t;
  found: boolean;
  taken: boolean;
  hit: entry_t;
  q: slot_t;
  a: addr_t;
  h: slot_t;
  data: value_t;
  successor: link_r;
begin
  before := entry;
  used_before := used;
  for s: slot_t do
    if used[s] & !isundefined(queue_link[s].slot) then
      links_before[s] := queue_link[s];
    else
      undefine links_before[s];
    end;
  end;
  bypass := written;
  for e: entry_t do
    written[e] := false;
  end;
  retire := false;
  joins_retiring := false;
  d_write := false;

  -- successor refill from the read of the last edge
  if d_read.valid then
    if d_read.forward then
      entry[d_read.entry].successor := d_read.forward_data;
    else
      entry[d_read.entry].successor := d_read.data;
    end;
    entry[d_read.entry].has_successor := true;
    entry[d_read.entry].refill := false;
    clear_d_read();
  end;

  -- bank response
  if kind != NO_RESPONSE then
    h := before[r].head;
    assert before[r].valid & before[r].in_flight "response to an entry with no lane at the bank";
    if kind = DONE then
      a := bank[r].addr;
      assert order[a].length > 0 & order[a].slots[0] = bank[r].slot "lane executed out of acceptance order";
      result[bank[r].slot] := memory[a];
      data := memory[a];
      memory[a] := 1 - memory[a];

      assert h = bank[r].slot "response returned to a lane other than the one executed";
      assert result[h] = data "lane got a value other than memory at its execution";
      assert before[r].head_port = queue_port[h] "response sent to the wrong port";
      for p: position_t do
        if p + 1 < order[a].length then
          order[a].slots[p] := order[a].slots[p + 1];
        end;
      end;
      undefine order[a].slots[order[a].length - 1];
      order[a].length := order[a].length - 1;
      clear_slot(h);
      retire := true;
    else
      entry[r].in_flight := false;
      entry[r].backoff := 1;
    end;
    clear_bank(r);
  end;

  -- table stage lookup, compare started a cycle early and the last writes bypassed
  if table_stage.valid then
    a := table_stage.addr;
    found := false;
    for e: entry_t do
      if bypass[e] then
        match[e] := before[e].valid & before[e].addr = a;
      else
        match[e] := table_stage.match[e];
      end;
      if match[e] then
        assert !found "two entries match one address";
        found := true;
        hit := e;
      end;
    end;

    if !found then
      for e: entry_t do
        if !found & !before[e].valid then
          found := true;
          hit := e;
          entry[e].valid := true;
          entry[e].addr := a;
          entry[e].head_port := table_stage.port;
          entry[e].backoff := 0;
          written[e] := true;
        end;
      end;
      if found then
        match[hit] := false;
      end;
    end;

    -- a full table holds the lane in the table stage
    if found then
      assert exists s: slot_t do !used_before[s] endexists "no free queue index";
      taken := false;
      for s: slot_t do
        if !used_before[s] & !taken then
          q := s;
          taken := true;
        end;
      end;
      used[q] := true;
      queue_addr[q] := a;
      queue_port[q] := table_stage.port;
      order[a].slots[order[a].length] := q;
      order[a].length := order[a].length + 1;

      if !match[hit] then
        entry[hit].head := q;
      elsif before[hit].head = before[hit].tail then
        if retire & r = hit then
          cover "lane links behind a head retiring in its cycle" true;
          joins_retiring := true;
        else
          cover "link written to the successor field" true;
          entry[hit].has_successor := true;
          entry[hit].successor.slot := q;
          entry[hit].successor.port := table_stage.port;
        end;
      else
        cover "link written to D" true;
        d_write := true;
        d_write_slot := before[hit].tail;
        queue_link[d_write_slot].slot := q;
        queue_link[d_write_slot].port := table_stage.port;
      end;
      entry[hit].tail := q;
      clear_table_stage();
      if kind = NACK & r = hit & match[hit] then
        cover "lane links behind a head NACKed in its cycle" true;
      end;
    else
      cover "full table holds the lane" true;
    end;
  end;

  -- retire: the successor becomes head and D refills its successor
  if retire then
    if !before[r].has_successor then
      assert !before[r].refill "retire during a successor refill";
      if joins_retiring then
        entry[r].head := q;
        entry[r].head_port := queue_port[q];
        entry[r].in_flight := false;
      else
        clear_entry(r);
        written[r] := true;
      end;
    else
      successor := before[r].successor;
      entry[r].head := successor.slot;
      entry[r].head_port := successor.port;
      entry[r].in_flight := false;
      entry[r].has_successor := false;
      undefine entry[r].successor;
      if successor.slot != before[r].tail | (d_write & d_write_slot = successor.slot) then
        entry[r].refill := true;
        d_read.valid := true;
        d_read.entry := r;
        d_read.forward := d_write & d_write_slot = successor.slot;
        if d_read.forward then
          cover "successor refilled through the forward" true;
          d_read.forward_data := queue_link[successor.slot];
        else
          cover "successor refilled from D" true;
          d_read.data := links_before[successor.slot];
        end;
      end;
    end;
  end;

  -- backoff
  for e: entry_t do
    if before[e].backoff > 0 then
      entry[e].backoff := 0;
    end;
  end;

  -- issue
  if issue then
    h := before[pick].head;
    a := queue_addr[h];
    assert a = before[pick].addr "bank request to an address other than the entry's";
    assert forall e: entry_t do bank[e].valid -> bank[e].addr != a endforall "two lanes of one address at the bank";
    assert order[a].slots[0] = h "lane issued out of acceptance order";
    bank[pick].valid := true;
    bank[pick].addr := a;
    bank[pick].slot := h;
    entry[pick].in_flight := true;
  end;

  -- ingress to the table stage, compare against the registered entries
  if !table_stage.valid & ingress[0].valid then
    table_stage.valid := true;
    table_stage.addr := ingress[0].addr;
    table_stage.port := ingress[0].port;
    for i: ingress_t do
      if i + 1 < INGRESS then
        ingress[i] := ingress[i + 1];
      end;
    end;
    clear_lane(INGRESS - 1);
  end;
  if table_stage.valid then
    for e: entry_t do
      table_stage.match[e] := before[e].valid & before[e].addr = table_stage.addr;
    end;
  end;
end;

procedure accept(a: addr_t; p: port_t);
var placed: boolean;
begin
  placed := false;
  for i: ingress_t do
    if !placed & !ingress[i].valid then
      ingress[i].valid := true;
      ingress[i].addr := a;
      ingress[i].port := p;
      placed := true;
    end;
  end;
end;

startstate "after reset"
begin
  for e: entry_t do
    clear_entry(e);
    written[e] := false;
    clear_bank(e);
  end;
  for q: slot_t do
    clear_slot(q);
  end;
  for i: ingress_t do
    clear_lane(i);
  end;
  clear_table_stage();
  clear_d_read();
  for a: addr_t do
    memory[a] := 0;
    order[a].length := 0;
    undefine order[a].slots;
  end;
end;

ruleset kind: response_kind_t; r: entry_t; issue: boolean; pick: entry_t do
  rule "cycle"
    can_respond(kind, r) & can_issue(issue, pick)
  ==>
  begin
    cycle(kind, r, issue, pick);
  end;

  ruleset a: addr_t; p: port_t do
    rule "cycle with a lane accepted"
      can_respond(kind, r) & can_issue(issue, pick) & ingress_ready()
    ==>
    begin
      cycle(kind, r, issue, pick);
      accept(a, p);
    end;
  end;
end;

-- properties

invariant "one entry per address"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & entry[e].valid & entry[f].valid) -> entry[e].addr != entry[f].addr
    end
  end;

invariant "lane at the bank is its entry's head"
  forall e: entry_t do
    (bank[e].valid = (entry[e].valid & entry[e].in_flight))
    & (bank[e].valid -> bank[e].slot = entry[e].head)
  end;

invariant "head, successor and tail follow acceptance order"
  forall e: entry_t do
    entry[e].valid ->
      (order[entry[e].addr].length > 0
       & entry[e].head = order[entry[e].addr].slots[0]
       & entry[e].head_port = queue_port[entry[e].head]
       & entry[e].tail = order[entry[e].addr].slots[order[entry[e].addr].length - 1]
       & (entry[e].has_successor ->
            (order[entry[e].addr].length > 1
             & entry[e].successor.slot = order[entry[e].addr].slots[1]
             & entry[e].successor.port = queue_port[entry[e].successor.slot]))
       & ((order[entry[e].addr].length > 1 & !entry[e].refill) -> entry[e].has_successor)
       & (entry[e].refill -> (d_read.valid & d_read.entry = e)))
  end;

invariant "links in D follow acceptance order"
  forall a: addr_t do
    forall p: position_t do
      (p > 0 & p + 1 < order[a].length) ->
        (queue_link[order[a].slots[p]].slot = order[a].slots[p + 1]
         & queue_link[order[a].slots[p]].port = queue_port[order[a].slots[p + 1]])
    end
  end;

invariant "pending refill brings the second lane"
  d_read.valid ->
    (order[entry[d_read.entry].addr].length > 1
     & (d_read.forward ->
          (d_read.forward_data.slot = order[entry[d_read.entry].addr].slots[1]
           & d_read.forward_data.port = queue_port[order[entry[d_read.entry].addr].slots[1]]))
     & (!d_read.forward ->
          (d_read.data.slot = order[entry[d_read.entry].addr].slots[1]
           & d_read.data.port = queue_port[order[entry[d_read.entry].addr].slots[1]])));

invariant "every held lane has an entry"
  forall a: addr_t do
    order[a].length > 0 -> exists e: entry_t do entry[e].valid & entry[e].addr = a endexists
  end;

cover "every queue slot in use"
  forall q: slot_t do used[q] end;

cover "ingress holds lanes while the queue is full"
  ingress_count() > 0 & !ingress_ready();

ruleset q: slot_t do
  liveness "every accepted lane completes"
    !used[q];
end;

liveness "table stage drains"
  !table_stage.valid;
