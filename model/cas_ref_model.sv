package cas_ref_model_pkg;

  import cas_pkg::*;

  typedef enum int {
    LANE_WAITING,
    LANE_AT_BANK,
    LANE_NACKED,
    LANE_ANSWERED
  } lane_state_e;

  class cas_lane;
    int unsigned serial;
    int port;
    bit [TAG_W-1:0] tag;
    bit [ADDR_W-1:0] addr;
    bit [DATA_W-1:0] compare;
    bit [DATA_W-1:0] swap;
    longint accepted;
    longint first_issue = -1;
    longint last_issue = -1;
    int last_id = -1;
    longint last_nack = -1;
    int issues = 0;
    int nacks = 0;
    int backoff = 0;
    int backoff_most = 0;
    bit alone = 0;
    lane_state_e state = LANE_WAITING;
    bit [DATA_W-1:0] old_value;

    function string name();
      return $sformatf("lane %0d (port %0d tag %h addr %h)", serial, port, tag, addr);
    endfunction
  endclass

  // lanes of one address, the waiting ones by port in port order, and its head
  class cas_chain;
    cas_lane waiting[NUM_PORTS][$];
    cas_lane at_bank;
    cas_lane retry_head;

    function bit empty();
      if (at_bank != null || retry_head != null)
        return 0;
      for (int port = 0; port < NUM_PORTS; port++)
        if (waiting[port].size() != 0)
          return 0;
      return 1;
    endfunction
  endclass

  class cas_ref_model;

    bit [DATA_W-1:0] memory[bit [ADDR_W-1:0]];
    cas_chain chains[bit [ADDR_W-1:0]];
    cas_lane outstanding[int];
    cas_lane in_flight[int];
    string errors[$];
    int unsigned next_serial = 0;
    int most_nacks = 0;
    int longest_backoff = 0;

    // backoff base in force, with the one before it while a new value settles
    int backoff_base = 8;
    int backoff_before = 8;
    longint backoff_changed = -1000;
    localparam int SETTLE_CYCLES = 16;
    localparam int RETRY_SLACK = 16;

    function automatic bit [DATA_W-1:0] initial_value(bit [ADDR_W-1:0] addr);
      bit [DATA_W-1:0] mixed = {24'd0, addr} * 64'h9E37_79B9_7F4A_7C15;
      return mixed ^ (mixed >> 29);
    endfunction

    function bit [DATA_W-1:0] read(bit [ADDR_W-1:0] addr);
      return memory.exists(addr) ? memory[addr] : initial_value(addr);
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // a new base may change backoffs already running, in either direction
    function void set_backoff(int value, longint cycle);
      cas_lane head;
      backoff_before = backoff_base;
      backoff_base = value;
      backoff_changed = cycle;
      foreach (chains[addr]) begin
        head = chains[addr].retry_head;
        if (head != null && backoff_for(head.nacks, cycle, 0) < head.backoff)
          head.backoff = backoff_for(head.nacks, cycle, 0);
        if (head != null && backoff_for(head.nacks, cycle, 1) > head.backoff_most)
          head.backoff_most = backoff_for(head.nacks, cycle, 1);
      end
    endfunction

    // the shortest (most = 0) or longest backoff that the settings allow at cycle
    function int backoff_for(int nacks, longint cycle, bit most);
      int base = backoff_base;
      int shift = nacks - 1;
      int cycles;
      if (cycle - backoff_changed < SETTLE_CYCLES && (backoff_before < base) != most)
        base = backoff_before;
      if (shift > 3)
        shift = 3;
      cycles = base << shift;
      return cycles > 255 ? 255 : cycles;
    endfunction

    static function int lane_key(int port, bit [TAG_W-1:0] tag);
      return port * (1 << TAG_W) + int'(tag);
    endfunction

    static function int bank_key(int bank, int id);
      return bank * (1 << ID_W) + id;
    endfunction

    function int pending();
      return outstanding.size();
    endfunction

    function int chains_in_slice(int slice);
      int count = 0;
      foreach (chains[addr])
        if (int'(addr[BANK_SEL_LSB +: BANK_SEL_W]) == slice)
          count++;
      return count;
    endfunction

    // lane taken at a cluster port
    function cas_lane accept(int port, bit [TAG_W-1:0] tag, bit [ADDR_W-1:0] addr,
                             bit [DATA_W-1:0] compare, bit [DATA_W-1:0] swap, longint cycle);
      cas_lane lane = new;
      int key = lane_key(port, tag);
      if (outstanding.exists(key))
        error($sformatf("port %0d tag %h accepted while a lane with that tag is outstanding", port, tag));
      lane.serial = next_serial++;
      lane.port = port;
      lane.tag = tag;
      lane.addr = addr;
      lane.compare = compare;
      lane.swap = swap;
      lane.accepted = cycle;
      outstanding[key] = lane;
      if (!chains.exists(addr))
        chains[addr] = new;
      chains[addr].waiting[port] = {chains[addr].waiting[port], lane};
      return lane;
    endfunction

    // request seen at a bank channel
    function cas_lane issue(int bank, int id, bit [ADDR_W-1:0] addr,
                            bit [DATA_W-1:0] compare, bit [DATA_W-1:0] swap, longint cycle);
      cas_chain chain;
      cas_lane lane;
      cas_lane waiting[$];
      int key = bank_key(bank, id);

      if (int'(addr[BANK_SEL_LSB +: BANK_SEL_W]) != bank)
        error($sformatf("bank %0d got a request for address %h, owned by slice %0d", bank, addr, addr[BANK_SEL_LSB +: BANK_SEL_W]));
      if (in_flight.exists(key)) begin
        error($sformatf("bank %0d got id %0d again while %s is at the bank", bank, id, in_flight[key].name()));
        return null;
      end
      if (!chains.exists(addr)) begin
        error($sformatf("bank %0d got a request for address %h, which no accepted lane waits for", bank, addr));
        return null;
      end
      chain = chains[addr];
      if (chain.at_bank != null) begin
        error($sformatf("bank %0d got a second lane of address %h while %s is at the bank", bank, addr, chain.at_bank.name()));
        return null;
      end

      if (chain.retry_head != null) begin
        lane = chain.retry_head;
        if (lane.compare != compare || lane.swap != swap) begin
          error($sformatf("bank %0d: address %h issued another lane while the NACKed head %s waits to retry", bank, addr, lane.name()));
          return null;
        end
        if (cycle - lane.last_nack < lane.backoff)
          error($sformatf("bank %0d: %s retried %0d cycles after its NACK, backoff is %0d", bank, lane.name(), cycle - lane.last_nack, lane.backoff));
        // a head with no other address in its slice has nothing to wait for once its backoff ends
        if (lane.alone && chains_in_slice(bank) == 1 && cycle - lane.last_nack > lane.backoff_most + RETRY_SLACK)
          error($sformatf("bank %0d: %s, alone in its slice, retried %0d cycles after its NACK, backoff is %0d", bank, lane.name(), cycle - lane.last_nack, lane.backoff_most));
        if (lane.backoff > longest_backoff)
          longest_backoff = lane.backoff;
        chain.retry_head = null;
      end else begin
        for (int port = 0; port < NUM_PORTS && lane == null; port++)
          if (chain.waiting[port].size() != 0 && chain.waiting[port][0].compare == compare && chain.waiting[port][0].swap == swap) begin
            waiting = chain.waiting[port];
            lane = waiting.pop_front();
            chain.waiting[port] = waiting;
          end
        if (lane == null) begin
          for (int port = 0; port < NUM_PORTS; port++)
            for (int index = 1; index < chain.waiting[port].size(); index++)
              if (chain.waiting[port][index].compare == compare && chain.waiting[port][index].swap == swap)
                error($sformatf("bank %0d: %s issued ahead of %0d older lanes of its port to the same address", bank, chain.waiting[port][index].name(), index));
          error($sformatf("bank %0d: request for address %h (compare %h swap %h) is no waiting head", bank, addr, compare, swap));
          return null;
        end
      end

      lane.state = LANE_AT_BANK;
      lane.issues++;
      if (lane.first_issue < 0)
        lane.first_issue = cycle;
      lane.last_issue = cycle;
      lane.last_id = id;
      chain.at_bank = lane;
      in_flight[key] = lane;
      return lane;
    endfunction

    // answer leaving a bank, which the slice samples at cycle
    function cas_lane answer(int bank, int id, bit nack, longint cycle, output bit [DATA_W-1:0] old_value);
      cas_lane lane;
      cas_chain chain;
      int key = bank_key(bank, id);
      old_value = '0;
      if (!in_flight.exists(key)) begin
        error($sformatf("bank %0d answered id %0d with no lane at the bank", bank, id));
        return null;
      end
      lane = in_flight[key];
      in_flight.delete(key);
      chain = chains[lane.addr];
      chain.at_bank = null;
      if (nack) begin
        if (lane.nacks < 15)
          lane.nacks++;
        if (lane.nacks > most_nacks)
          most_nacks = lane.nacks;
        lane.last_nack = cycle;
        lane.backoff = backoff_for(lane.nacks, cycle, 0);
        lane.backoff_most = backoff_for(lane.nacks, cycle, 1);
        lane.state = LANE_NACKED;
        lane.alone = chains_in_slice(bank) == 1;
        chain.retry_head = lane;
      end else begin
        old_value = read(lane.addr);
        if (old_value == lane.compare)
          memory[lane.addr] = lane.swap;
        lane.old_value = old_value;
        lane.state = LANE_ANSWERED;
        if (chain.empty())
          chains.delete(lane.addr);
      end
      return lane;
    endfunction

    // response seen at a cluster port
    function cas_lane respond(int port, bit [TAG_W-1:0] tag, bit [DATA_W-1:0] data);
      cas_lane lane;
      int key = lane_key(port, tag);
      if (!outstanding.exists(key)) begin
        error($sformatf("port %0d returned tag %h, which no outstanding lane has", port, tag));
        return null;
      end
      lane = outstanding[key];
      if (lane.state != LANE_ANSWERED) begin
        error($sformatf("port %0d returned %s before its bank answered it", port, lane.name()));
        return null;
      end
      if (data != lane.old_value)
        error($sformatf("port %0d returned %h for %s, the bank gave %h", port, data, lane.name(), lane.old_value));
      outstanding.delete(key);
      return lane;
    endfunction

    // every lane is lost at a core reset, the memory behind the banks is not
    function void core_reset();
      chains.delete();
      outstanding.delete();
      in_flight.delete();
    endfunction

    function void list_outstanding(int most);
      int shown = 0;
      foreach (outstanding[key]) begin
        if (shown++ >= most)
          break;
        error($sformatf("%s never answered, state %s, %0d issues, %0d NACKs", outstanding[key].name(),
                        outstanding[key].state.name(), outstanding[key].issues, outstanding[key].nacks));
      end
    endfunction

  endclass

endpackage
