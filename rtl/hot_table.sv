module hot_table
  import cas_pkg::*;
#(
  parameter int TABLE_DEPTH = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic [CFG_BACKOFF_W-1:0] cfg_backoff,
  input  logic [CFG_AGE_W-1:0]     cfg_age_limit,

  input  logic                     in_valid,
  input  logic [ADDR_W-1:0]        in_addr,
  input  logic [DATA_W-1:0]        in_compare,
  input  logic [DATA_W-1:0]        in_swap,
  input  logic [TAG_W-1:0]         in_tag,
  input  logic [PORT_W-1:0]        in_port,

  output logic [ADDR_W-1:0]        lane_addr,
  output logic [DATA_W-1:0]        lane_compare,
  output logic [DATA_W-1:0]        lane_swap,
  output logic [TAG_W-1:0]         lane_tag,
  output logic [PORT_W-1:0]        lane_port,
  output logic                     lane_taken,
  output logic                     lane_stall,
  output logic                     room_sure,
  input  logic [QIDX_W-1:0]        lane_index,

  output logic                     fresh_valid,
  output logic [TABLE_DEPTH-1:0]   fresh_entry,

  output logic                     link_write,
  output logic [QIDX_W-1:0]        link_write_index,
  output logic [DATA_W-1:0]        link_write_data,
  output logic                     link_read,
  output logic [QIDX_W-1:0]        link_read_index,
  input  logic [DATA_W-1:0]        link_read_data,

  input  logic                     rsp_valid,
  input  logic [ID_W-1:0]          rsp_id,
  input  logic                     rsp_nack,
  output logic                     retire_valid,
  output logic [QIDX_W-1:0]        retire_index,
  output logic [PORT_W-1:0]        response_port,
  output logic [TAG_W-1:0]         response_tag,

  input  logic [TABLE_DEPTH-1:0]   fresh_hold,
  input  logic [TABLE_DEPTH-1:0]   issue_entry,
  input  logic                     issue_pending,
  input  logic [NUM_PORTS-1:0]     slot_ok,

  output logic                     pick_valid,
  output logic [TABLE_DEPTH-1:0]   pick_entry,
  output logic [QIDX_W-1:0]        pick_index,
  output logic [PORT_W-1:0]        pick_port,
  output logic                     pick_aged,
  output logic                     pick_retried,

  output logic                     table_full,
  output logic                     table_active
);

  localparam int PAIRS = TABLE_DEPTH * (TABLE_DEPTH - 1) / 2;
  localparam int SHIFTED_W = CFG_BACKOFF_W + BACKOFF_SHIFT_MAX;
  localparam int OVERDUE_MARGIN = 512;

  // link word fields
  localparam int LINK_PORT_LSB = QIDX_W;
  localparam int LINK_TAG_LSB = LINK_PORT_LSB + PORT_W;
  localparam int LINK_STAMP_LSB = LINK_TAG_LSB + TAG_W;
  localparam int LINK_W = LINK_STAMP_LSB + TIME_W;

  function automatic logic [TABLE_DEPTH-1:0] lowest_one(input logic [TABLE_DEPTH-1:0] value);
    logic seen;
    seen = 1'b0;
    for (int position = 0; position < TABLE_DEPTH; position++) begin
      lowest_one[position] = value[position] & ~seen;
      seen = seen | value[position];
    end
  endfunction

  function automatic int pair_index(input int first, input int second);
    return first * TABLE_DEPTH - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // entry fields
  logic [TABLE_DEPTH-1:0] entry_valid;
  logic [TABLE_DEPTH-1:0] inflight;
  logic [TABLE_DEPTH-1:0] successor_valid;
  logic [TABLE_DEPTH-1:0] tail_is_successor;
  logic [TABLE_DEPTH-1:0] head_aged;
  logic [TABLE_DEPTH-1:0] head_overdue;
  logic [TABLE_DEPTH-1:0] successor_overdue;
  logic [ADDR_W-1:0]        entry_addr [TABLE_DEPTH];
  logic [QIDX_W-1:0]        head_index [TABLE_DEPTH];
  logic [TAG_W-1:0]         head_tag [TABLE_DEPTH];
  logic [PORT_W-1:0]        head_port [TABLE_DEPTH];
  logic [STAMP_W-1:0]       head_stamp [TABLE_DEPTH];
  logic [QIDX_W-1:0]        successor_index [TABLE_DEPTH];
  logic [STAMP_W-1:0]       successor_stamp [TABLE_DEPTH];
  logic [QIDX_W-1:0]        tail_index [TABLE_DEPTH];
  logic [RETRY_W-1:0]       retries [TABLE_DEPTH];

  // table state
  logic [TABLE_DEPTH-1:0] spare_entry;
  logic [TABLE_DEPTH-1:0] last_entry;
  logic [TABLE_DEPTH-1:0] settle;
  logic [TABLE_DEPTH-1:0] refill;
  logic [PAIRS-1:0]       older_pairs;
  logic [TIME_W-1:0]      now;

  // lane register
  logic                   lane_valid;
  logic [TABLE_DEPTH-1:0] lane_match;
  logic                   lane_same;

  // table cycle
  logic [TABLE_DEPTH-1:0] in_match;
  logic                   in_same;
  logic [TABLE_DEPTH-1:0] hit_vector;
  logic                   lane_hit;
  logic                   lane_alloc;
  logic                   spare_found;
  logic [TABLE_DEPTH-1:0] alloc_vector;
  logic [TABLE_DEPTH-1:0] lane_entry;
  logic [TABLE_DEPTH-1:0] rsp_vector;
  logic [TABLE_DEPTH-1:0] retire_vector;
  logic [TABLE_DEPTH-1:0] nack_vector;
  logic [TABLE_DEPTH-1:0] head_from_lane;
  logic [TABLE_DEPTH-1:0] promote;
  logic [TABLE_DEPTH-1:0] free;
  logic [TABLE_DEPTH-1:0] link_successor;
  logic [TABLE_DEPTH-1:0] link_chain;
  logic [TABLE_DEPTH-1:0] refill_start;
  logic [TABLE_DEPTH-1:0] backoff_busy;
  logic [TABLE_DEPTH-1:0] head_past_limit;
  logic [TABLE_DEPTH-1:0] head_turning;
  logic [TABLE_DEPTH-1:0] successor_turning;
  logic [TABLE_DEPTH-1:0] head_overdue_now;
  logic [STAMP_W-1:0]     head_over [TABLE_DEPTH];
  logic [STAMP_W-1:0]     age_threshold;
  logic [CFG_AGE_W-1:0]   age_limit;
  logic [CFG_BACKOFF_W-1:0] backoff_load;
  logic [RETRY_W-1:0]     nack_retries;
  logic [SHIFTED_W-1:0]   backoff_shifted;
  logic [QIDX_W-1:0]      read_index;
  logic [PORT_W-1:0]      read_port;
  logic [TAG_W-1:0]       read_tag;
  logic [TIME_W-1:0]      read_stamp;
  logic [TIME_W-1:0]      read_age;
  logic                   read_overdue;

  // ordering and retry pick
  logic [STAMP_W-1:0]     settle_over;
  logic                   settle_overdue;
  logic [TABLE_DEPTH-1:0] settle_older;
  logic [TABLE_DEPTH-1:0] precedes [TABLE_DEPTH];
  logic [TABLE_DEPTH-1:0] eligible;
  logic [TABLE_DEPTH-1:0] pick_oldest;

  // gated clocks
  logic table_clk;
  logic lane_data_clk;
  logic lane_control_clk;
  logic last_clk;
  logic spare_clk;
  logic control_clk;
  logic order_clk;
  logic now_clk;
  logic busy;

  // table group gate
  // the gates below take their clock from this one, so the tree to them stops while the table is empty.
  // its enable covers every enable below it, mostly from registers: an issue needs a lane held in the
  // arbiter, a promote or retire a bank response, and every other event a lane or a valid entry.
  assign table_active = ~rst_n | in_valid | lane_valid | rsp_valid | issue_pending | ~spare_found
                      | (|entry_valid) | (|successor_valid) | (|backoff_busy) | (|refill) | (|settle);

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_active),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  // address compare, one cycle ahead of the table cycle
  for (genvar entry = 0; entry < TABLE_DEPTH; entry++) begin : g_compare
    assign in_match[entry] = entry_valid[entry] & (entry_addr[entry] == in_addr);
  end

  assign in_same = lane_valid & (lane_addr == in_addr);

  // lane register
  clock_gate u_lane_data_gate (
    .clk         (table_clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (lane_data_clk)
  );

  always_ff @(posedge lane_data_clk) begin
    lane_addr <= in_addr;
    lane_compare <= in_compare;
    lane_swap <= in_swap;
    lane_tag <= in_tag;
    lane_port <= in_port;
    lane_match <= in_match;
    lane_same <= in_same;
  end

  clock_gate u_lane_control_gate (
    .clk         (table_clk),
    .enable      (~rst_n | in_valid | lane_valid),
    .test_enable (test_enable),
    .gated_clk   (lane_control_clk)
  );

  always_ff @(posedge lane_control_clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= in_valid | lane_stall;
    end
  end

  // lookup result
  // the match was taken against the entries of the previous cycle. entries freed since are masked by
  // the valid bits, and the entry written by the previous lane is found through lane_same.
  assign hit_vector = {TABLE_DEPTH{lane_valid}}
                    & ((lane_match & entry_valid) | ({TABLE_DEPTH{lane_same}} & last_entry));
  assign lane_hit = |hit_vector;
  assign spare_found = |spare_entry;
  assign lane_alloc = lane_valid & ~lane_hit & spare_found;
  assign alloc_vector = {TABLE_DEPTH{lane_alloc}} & spare_entry;
  assign lane_entry = lane_hit ? hit_vector : spare_entry;

  // a lane that needs an entry while none is free waits here, and the ingress queue behind it holds.
  // no entry can be allocated meanwhile, so the lane cannot gain a hit while it waits.
  assign lane_stall = lane_valid & ~lane_hit & ~spare_found;
  assign lane_taken = lane_valid & ~lane_stall;

  // the lane after the next edge finds a spare entry: one is held now and another is free for the reload
  assign room_sure = spare_found & |(~entry_valid & ~spare_entry);

  clock_gate u_last_gate (
    .clk         (table_clk),
    .enable      (lane_taken),
    .test_enable (test_enable),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_entry <= lane_entry;
  end

  // bank response
  for (genvar entry = 0; entry < TABLE_DEPTH; entry++) begin : g_response
    assign rsp_vector[entry] = rsp_valid & (rsp_id == ID_W'(entry));
  end

  assign retire_vector = rsp_vector & {TABLE_DEPTH{~rsp_nack}};
  assign nack_vector = rsp_vector & {TABLE_DEPTH{rsp_nack}};

  always_comb begin
    retire_index = '0;
    response_port = '0;
    response_tag = '0;
    nack_retries = '0;
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      retire_index = retire_index | ({QIDX_W{rsp_vector[entry]}} & head_index[entry]);
      response_port = response_port | ({PORT_W{rsp_vector[entry]}} & head_port[entry]);
      response_tag = response_tag | ({TAG_W{rsp_vector[entry]}} & head_tag[entry]);
      nack_retries = nack_retries | ({RETRY_W{nack_vector[entry]}} & retries[entry]);
    end
  end

  assign retire_valid = rsp_valid & ~rsp_nack;

  // backoff after a nack: the base doubles for each earlier nack of this head, at most three times
  always_comb begin
    if (nack_retries >= RETRY_W'(BACKOFF_SHIFT_MAX)) begin
      backoff_shifted = SHIFTED_W'(cfg_backoff) << BACKOFF_SHIFT_MAX;
    end else begin
      backoff_shifted = SHIFTED_W'(cfg_backoff) << nack_retries;
    end
  end

  assign backoff_load = (|backoff_shifted[SHIFTED_W-1:CFG_BACKOFF_W]) ? '1 : backoff_shifted[CFG_BACKOFF_W-1:0];

  // successor read back from the link macro
  assign read_index = link_read_data[LINK_PORT_LSB-1:0];
  assign read_port = link_read_data[LINK_TAG_LSB-1:LINK_PORT_LSB];
  assign read_tag = link_read_data[LINK_STAMP_LSB-1:LINK_TAG_LSB];
  assign read_stamp = link_read_data[LINK_W-1:LINK_STAMP_LSB];
  assign read_age = now - read_stamp;
  assign read_overdue = read_age > TIME_W'(age_limit) + TIME_W'(OVERDUE_MARGIN + 1);


  // entries
  for (genvar entry = 0; entry < TABLE_DEPTH; entry++) begin : g_entry
    logic                     valid_q;
    logic                     inflight_q;
    logic                     successor_valid_q;
    logic                     tail_is_successor_q;
    logic                     head_overdue_q;
    logic                     successor_overdue_q;
    logic [STAMP_W-1:0]       successor_over;
    logic [ADDR_W-1:0]        addr_q;
    logic [QIDX_W-1:0]        head_index_q;
    logic [TAG_W-1:0]         head_tag_q;
    logic [PORT_W-1:0]        head_port_q;
    logic [STAMP_W-1:0]       head_stamp_q;
    logic [QIDX_W-1:0]        successor_index_q;
    logic [TAG_W-1:0]         successor_tag_q;
    logic [PORT_W-1:0]        successor_port_q;
    logic [STAMP_W-1:0]       successor_stamp_q;
    logic [QIDX_W-1:0]        tail_index_q;
    logic [CFG_BACKOFF_W-1:0] backoff_q;
    logic [RETRY_W-1:0]       retries_q;
    logic                     waiting_q;
    logic single;
    logic pair;
    logic deep;
    logic age_event;
    logic state_enable;
    logic addr_clk;
    logic head_clk;
    logic successor_clk;
    logic tail_clk;
    logic state_clk;

    assign single = ~successor_valid[entry] & ~refill[entry];
    assign pair = successor_valid[entry] & tail_is_successor[entry];
    assign deep = (successor_valid[entry] & ~tail_is_successor[entry]) | refill[entry];

    // a lane that links behind a lone head retiring in the same cycle becomes the head itself.
    assign head_from_lane[entry] = alloc_vector[entry] | (hit_vector[entry] & retire_vector[entry] & single);
    assign promote[entry] = retire_vector[entry] & ~single;
    assign free[entry] = retire_vector[entry] & single & ~hit_vector[entry];
    assign refill_start[entry] = promote[entry] & deep;

    // behind a successor that is promoted in this cycle the lane becomes the new successor directly,
    // because the link macro would return the old word for a write and read of one index at one edge.
    assign link_successor[entry] = hit_vector[entry]
                                 & ((single & ~retire_vector[entry]) | (pair & retire_vector[entry]));
    assign link_chain[entry] = hit_vector[entry] & ((pair & ~retire_vector[entry]) | deep);

    assign backoff_busy[entry] = waiting_q;
    // the excess over the limit stays exact up to the margin, and a lane is marked overdue when it
    // passes the margin. a limit written lower can raise the excess by at most 255, so no lane skips the
    // overdue band, and every lane in the table is past its table cycle, so the excess never falls
    // below -256.
    assign head_over[entry] = age_threshold - head_stamp[entry];
    assign successor_over = age_threshold - successor_stamp[entry];
    assign head_past_limit[entry] = ~head_over[entry][STAMP_W-1];
    assign head_turning[entry] = head_over[entry][STAMP_W-1] & ~head_over[entry][STAMP_W-2];
    assign successor_turning[entry] = successor_over[STAMP_W-1] & ~successor_over[STAMP_W-2];
    assign head_overdue_now[entry] = head_overdue[entry] | head_turning[entry];
    assign age_event = (entry_valid[entry] & ~head_overdue[entry] & head_turning[entry])
                     | (successor_valid[entry] & ~successor_overdue[entry] & successor_turning[entry]);

    // address
    clock_gate u_addr_gate (
      .clk         (table_clk),
      .enable      (alloc_vector[entry]),
      .test_enable (test_enable),
      .gated_clk   (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_q <= lane_addr;
    end

    // head
    clock_gate u_head_gate (
      .clk         (table_clk),
      .enable      (head_from_lane[entry] | promote[entry]),
      .test_enable (test_enable),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (promote[entry]) begin
        head_index_q <= successor_index_q;
        head_tag_q <= successor_tag_q;
        head_port_q <= successor_port_q;
        head_stamp_q <= successor_stamp_q;
      end else begin
        head_index_q <= lane_index;
        head_tag_q <= lane_tag;
        head_port_q <= lane_port;
        head_stamp_q <= now[STAMP_W-1:0];
      end
    end

    // successor
    clock_gate u_successor_gate (
      .clk         (table_clk),
      .enable      (link_successor[entry] | refill[entry]),
      .test_enable (test_enable),
      .gated_clk   (successor_clk)
    );

    always_ff @(posedge successor_clk) begin
      if (refill[entry]) begin
        successor_index_q <= read_index;
        successor_tag_q <= read_tag;
        successor_port_q <= read_port;
        successor_stamp_q <= read_stamp[STAMP_W-1:0];
      end else begin
        successor_index_q <= lane_index;
        successor_tag_q <= lane_tag;
        successor_port_q <= lane_port;
        successor_stamp_q <= now[STAMP_W-1:0];
      end
    end

    // tail
    clock_gate u_tail_gate (
      .clk         (table_clk),
      .enable      (head_from_lane[entry] | hit_vector[entry]),
      .test_enable (test_enable),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_index_q <= lane_index;
    end

    // state
    assign state_enable = ~rst_n | alloc_vector[entry] | rsp_vector[entry] | issue_entry[entry]
                        | hit_vector[entry] | refill[entry] | backoff_busy[entry] | age_event;

    clock_gate u_state_gate (
      .clk         (table_clk),
      .enable      (state_enable),
      .test_enable (test_enable),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        inflight_q <= 1'b0;
        successor_valid_q <= 1'b0;
        backoff_q <= '0;
        waiting_q <= 1'b0;
      end else begin
        if (alloc_vector[entry]) begin
          valid_q <= 1'b1;
        end else if (free[entry]) begin
          valid_q <= 1'b0;
        end

        if (issue_entry[entry]) begin
          inflight_q <= 1'b1;
        end else if (rsp_vector[entry]) begin
          inflight_q <= 1'b0;
        end

        if (link_successor[entry] | refill[entry]) begin
          successor_valid_q <= 1'b1;
        end else if (promote[entry] | alloc_vector[entry]) begin
          successor_valid_q <= 1'b0;
        end

        // waiting_q mirrors backoff_q != 0 so that the retry pick does not wait for the zero test
        if (nack_vector[entry]) begin
          backoff_q <= backoff_load;
          waiting_q <= backoff_load != '0;
        end else if (waiting_q) begin
          backoff_q <= backoff_q - CFG_BACKOFF_W'(1);
          waiting_q <= backoff_q != CFG_BACKOFF_W'(1);
        end
      end
    end

    always_ff @(posedge state_clk) begin
      if (head_from_lane[entry] | promote[entry]) begin
        retries_q <= '0;
      end else if (nack_vector[entry] & (retries_q != '1)) begin
        retries_q <= retries_q + RETRY_W'(1);
      end

      if (link_successor[entry]) begin
        tail_is_successor_q <= 1'b1;
      end else if (link_chain[entry]) begin
        tail_is_successor_q <= 1'b0;
      end else if (refill[entry]) begin
        tail_is_successor_q <= read_index == tail_index_q;
      end

      if (head_from_lane[entry]) begin
        head_overdue_q <= 1'b0;
      end else if (promote[entry]) begin
        head_overdue_q <= successor_overdue_q | successor_turning[entry];
      end else begin
        head_overdue_q <= head_overdue_q | head_turning[entry];
      end

      if (link_successor[entry]) begin
        successor_overdue_q <= 1'b0;
      end else if (refill[entry]) begin
        successor_overdue_q <= read_overdue;
      end else begin
        successor_overdue_q <= successor_overdue_q | successor_turning[entry];
      end
    end

    assign entry_valid[entry] = valid_q;
    assign inflight[entry] = inflight_q;
    assign successor_valid[entry] = successor_valid_q;
    assign tail_is_successor[entry] = tail_is_successor_q;
    assign head_aged[entry] = head_overdue_now[entry] | head_past_limit[entry];
    assign head_overdue[entry] = head_overdue_q;
    assign successor_overdue[entry] = successor_overdue_q;
    assign entry_addr[entry] = addr_q;
    assign head_index[entry] = head_index_q;
    assign head_tag[entry] = head_tag_q;
    assign head_port[entry] = head_port_q;
    assign head_stamp[entry] = head_stamp_q;
    assign successor_index[entry] = successor_index_q;
    assign successor_stamp[entry] = successor_stamp_q;
    assign tail_index[entry] = tail_index_q;
    assign retries[entry] = retries_q;
  end

  assign table_full = &entry_valid;
  assign fresh_valid = |head_from_lane;
  assign fresh_entry = head_from_lane;

  // link macro ports
  always_comb begin
    link_write_index = '0;
    link_read_index = '0;
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      link_write_index = link_write_index | ({QIDX_W{link_chain[entry]}} & tail_index[entry]);
      link_read_index = link_read_index | ({QIDX_W{refill_start[entry]}} & successor_index[entry]);
    end
  end

  assign link_write = |link_chain;
  assign link_read = |refill_start;
  assign link_write_data = DATA_W'({now, lane_tag, lane_port, lane_index});

  // spare entry
  // the next free entry is chosen a cycle ahead, so allocation needs no search in the table cycle.
  clock_gate u_spare_gate (
    .clk         (table_clk),
    .enable      (~rst_n | lane_alloc | ~|spare_entry),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (!rst_n) begin
      spare_entry <= '0;
    end else begin
      spare_entry <= lowest_one(~entry_valid & ~spare_entry);
    end
  end

  // promotion and refill steps
  clock_gate u_control_gate (
    .clk         (table_clk),
    .enable      (~rst_n | (|promote) | (|settle) | (|refill)),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      settle <= '0;
      refill <= '0;
    end else begin
      settle <= promote;
      refill <= refill_start;
    end
  end

  // age stamps count only while the slice holds a lane
  assign busy = in_valid | lane_valid | (|entry_valid);

  clock_gate u_now_gate (
    .clk         (table_clk),
    .enable      (~rst_n | busy),
    .test_enable (test_enable),
    .gated_clk   (now_clk)
  );

  // a lane is aged once its stamp is at or below the threshold. the limit and the threshold are
  // registered with the count, so they are stale only in the first busy cycles, when no entry holds a
  // stamp yet.
  always_ff @(posedge now_clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + TIME_W'(1);
    end
    age_limit <= cfg_age_limit;
    age_threshold <= now[STAMP_W-1:0] - STAMP_W'(age_limit) - STAMP_W'(1);
  end

  // head order
  // a new head from a lane is younger than every other head. a promoted head is ordered one cycle
  // later by its excess over the limit, behind every overdue head, and stays out of the retry pick for
  // that cycle. an overdue head that is promoted goes behind the other overdue heads. the keys of the
  // heads in the table keep their order as they age, so the order always has an oldest head.
  always_comb begin
    settle_over = '0;
    settle_overdue = 1'b0;
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      settle_over = settle_over | ({STAMP_W{settle[entry]}} & head_over[entry]);
      settle_overdue = settle_overdue | (settle[entry] & head_overdue_now[entry]);
    end
  end

  for (genvar entry = 0; entry < TABLE_DEPTH; entry++) begin : g_settle
    assign settle_older[entry] = ~head_overdue_now[entry]
                               & (settle_overdue | ($signed(settle_over) > $signed(head_over[entry])));
  end

  clock_gate u_order_gate (
    .clk         (table_clk),
    .enable      (lane_valid | (|settle)),
    .test_enable (test_enable),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    for (int first = 0; first < TABLE_DEPTH; first++) begin
      for (int second = first + 1; second < TABLE_DEPTH; second++) begin
        if (head_from_lane[second]) begin
          older_pairs[pair_index(first, second)] <= 1'b1;
        end else if (head_from_lane[first]) begin
          older_pairs[pair_index(first, second)] <= 1'b0;
        end else if (settle[first]) begin
          older_pairs[pair_index(first, second)] <= settle_older[second];
        end else if (settle[second]) begin
          older_pairs[pair_index(first, second)] <= ~settle_older[first];
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      for (int other = 0; other < TABLE_DEPTH; other++) begin
        if (other < entry) begin
          precedes[entry][other] = older_pairs[pair_index(other, entry)];
        end else if (other > entry) begin
          precedes[entry][other] = ~older_pairs[pair_index(entry, other)];
        end else begin
          precedes[entry][other] = 1'b0;
        end
      end
    end
  end

  // retry pick, one cycle ahead of issue
  for (genvar entry = 0; entry < TABLE_DEPTH; entry++) begin : g_pick
    assign eligible[entry] = entry_valid[entry] & ~inflight[entry] & ~backoff_busy[entry]
                           & ~fresh_hold[entry] & ~settle[entry] & ~issue_entry[entry]
                           & slot_ok[head_port[entry]];
    assign pick_oldest[entry] = eligible[entry] & ~|(eligible & precedes[entry]);
  end

  assign pick_valid = |eligible;
  assign pick_entry = pick_oldest;

  always_comb begin
    pick_index = '0;
    pick_port = '0;
    pick_aged = 1'b0;
    pick_retried = 1'b0;
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      pick_index = pick_index | ({QIDX_W{pick_oldest[entry]}} & head_index[entry]);
      pick_port = pick_port | ({PORT_W{pick_oldest[entry]}} & head_port[entry]);
      pick_aged = pick_aged | (pick_oldest[entry] & head_aged[entry]);
      pick_retried = pick_retried | (pick_oldest[entry] & (retries[entry] != '0));
    end
  end

endmodule
