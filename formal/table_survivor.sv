// Proof that the hot table with the state clock gate of entry 3 always enabled (slice mutant 104 of the
// sign-off draw) gives the same outputs as the table as written, from any common start state and for
// every input sequence. u_written is the RTL; u_mutant is a copy of it in which the reset term of that
// entry's state gate enable is tied so that the enable is always 1.
//
// The invariant below is checked at every step and is inductive: every register of the two copies is
// equal, except the overdue flags of entry 3 and the order of the pairs that hold it. Its head flag is
// equal while the entry is valid or settles, and its successor flag while the successor is valid or is
// being refilled. Those flags are the only registers that the always-running gate can change: allocation
// clears the head flag, and a link or a refill writes the successor flag, before either is read again.
// Another entry that settles reads that head flag for the order of their pair, so the pairs of entry 3
// are equal only while it is valid; its allocation rewrites them.
//
// With ENTRY = -1 and ACTIVE_WIDENED the same miter serves the mutants that widen the table's group
// enable (slice 100 and 90 of the draw with seed 3); for 90 it also starts from a reset, takes its lane
// from the slice's ingress (INGRESS_HOLDS) and asserts the reachable-state invariants at the end.
module table_survivor
  import cas_pkg::*;
#(
  parameter int TABLE_DEPTH = 26,
  parameter int ENTRY = 3,
  parameter bit ACTIVE_WIDENED = 1'b0,
  parameter bit FROM_RESET = 1'b0,
  parameter bit INGRESS_HOLDS = 1'b0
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
  input  logic [QIDX_W-1:0]        lane_index,
  input  logic [DATA_W-1:0]        link_read_data,
  input  logic                     rsp_valid,
  input  logic [ID_W-1:0]          rsp_id,
  input  logic                     rsp_nack,
  input  logic [TABLE_DEPTH-1:0]   fresh_hold,
  input  logic [TABLE_DEPTH-1:0]   issue_entry,
  input  logic                     issue_pending,
  input  logic [NUM_PORTS-1:0]     slot_ok,
  // the ingress's second request port and its reset, read only with INGRESS_HOLDS
  input  logic                     ingress_rst_n,
  input  logic                     req1_valid,
  input  logic [ADDR_W-1:0]        req1_addr,
  input  logic [DATA_W-1:0]        req1_compare,
  input  logic [DATA_W-1:0]        req1_swap,
  input  logic [TAG_W-1:0]         req1_tag,
  input  logic [PORT_W-1:0]        req1_port
);

  // outputs of each copy, packed in one vector in port order
  localparam int OUT_W = ADDR_W + 2 * DATA_W + TAG_W + PORT_W + 3 + 1 + TABLE_DEPTH + 1 + QIDX_W + DATA_W + 1
                       + QIDX_W + 1 + QIDX_W + PORT_W + TAG_W + 1 + TABLE_DEPTH + QIDX_W + PORT_W + 2 + 2;

  logic [OUT_W-1:0] written_out;
  logic [OUT_W-1:0] mutant_out;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [ADDR_W-1:0]      lane_addr;
    logic [DATA_W-1:0]      lane_compare;
    logic [DATA_W-1:0]      lane_swap;
    logic [TAG_W-1:0]       lane_tag;
    logic [PORT_W-1:0]      lane_port;
    logic                   lane_taken;
    logic                   lane_stall;
    logic                   room_sure;
    logic                   fresh_valid;
    logic [TABLE_DEPTH-1:0] fresh_entry;
    logic                   link_write;
    logic [QIDX_W-1:0]      link_write_index;
    logic [DATA_W-1:0]      link_write_data;
    logic                   link_read;
    logic [QIDX_W-1:0]      link_read_index;
    logic                   retire_valid;
    logic [QIDX_W-1:0]      retire_index;
    logic [PORT_W-1:0]      response_port;
    logic [TAG_W-1:0]       response_tag;
    logic                   pick_valid;
    logic [TABLE_DEPTH-1:0] pick_entry;
    logic [QIDX_W-1:0]      pick_index;
    logic [PORT_W-1:0]      pick_port;
    logic                   pick_aged;
    logic                   pick_retried;
    logic                   table_full;
    logic                   table_active;
    logic [OUT_W-1:0]       out;

    assign out = {lane_addr, lane_compare, lane_swap, lane_tag, lane_port, lane_taken, lane_stall, room_sure,
                  fresh_valid, fresh_entry, link_write, link_write_index, link_write_data, link_read,
                  link_read_index, retire_valid, retire_index, response_port, response_tag, pick_valid,
                  pick_entry, pick_index, pick_port, pick_aged, pick_retried, table_full, table_active};
  end

  // Where the mutant widens the group enable, the arbiter issues an entry only while it holds a lane
  // (which arbiter_survivor asserts of the arbiter as written): the input is restricted so, by
  // construction rather than by an assumption, which the register correspondence of the checker reads.
  logic [TABLE_DEPTH-1:0] issue_entry_in;

  assign issue_entry_in = ACTIVE_WIDENED ? (issue_entry & {TABLE_DEPTH{issue_pending}}) : issue_entry;

  // With INGRESS_HOLDS the lane input comes from the slice's own ingress, wired as the slice wires it:
  // the miter's lane inputs are then its two request ports, and the ingress offers its head lane only
  // while the table's lane does not stall. It has a reset input of its own, since the slice resets its
  // units one by one.
  logic              in_valid_in;
  logic [ADDR_W-1:0] in_addr_in;
  logic [DATA_W-1:0] in_compare_in;
  logic [DATA_W-1:0] in_swap_in;
  logic [TAG_W-1:0]  in_tag_in;
  logic [PORT_W-1:0] in_port_in;

  if (INGRESS_HOLDS) begin : g_ingress
    slice_ingress u_ingress (
      .clk, .rst_n (ingress_rst_n), .test_enable,
      .req0_valid (in_valid), .req0_ready (), .req0_addr (in_addr), .req0_compare (in_compare),
      .req0_swap (in_swap), .req0_tag (in_tag), .req0_port (in_port),
      .req1_valid, .req1_ready (), .req1_addr, .req1_compare, .req1_swap, .req1_tag, .req1_port,
      .head_valid (in_valid_in), .head_addr (in_addr_in), .head_compare (in_compare_in),
      .head_swap (in_swap_in), .head_tag (in_tag_in), .head_port (in_port_in),
      .lane_stall (g_copy[0].lane_stall), .room_sure (g_copy[0].room_sure),
      .index_freed (g_copy[0].retire_valid), .accept_count ()
    );
  end else begin : g_free_lane
    assign in_valid_in = in_valid;
    assign in_addr_in = in_addr;
    assign in_compare_in = in_compare;
    assign in_swap_in = in_swap;
    assign in_tag_in = in_tag;
    assign in_port_in = in_port;
  end

  assign written_out = g_copy[0].out;
  assign mutant_out = g_copy[1].out;

  hot_table #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_written (
    .clk, .rst_n, .test_enable, .cfg_backoff, .cfg_age_limit,
    .in_valid (in_valid_in), .in_addr (in_addr_in), .in_compare (in_compare_in), .in_swap (in_swap_in),
    .in_tag (in_tag_in), .in_port (in_port_in),
    .lane_addr (g_copy[0].lane_addr), .lane_compare (g_copy[0].lane_compare), .lane_swap (g_copy[0].lane_swap),
    .lane_tag (g_copy[0].lane_tag), .lane_port (g_copy[0].lane_port), .lane_taken (g_copy[0].lane_taken),
    .lane_stall (g_copy[0].lane_stall), .room_sure (g_copy[0].room_sure), .lane_index,
    .fresh_valid (g_copy[0].fresh_valid), .fresh_entry (g_copy[0].fresh_entry),
    .link_write (g_copy[0].link_write), .link_write_index (g_copy[0].link_write_index),
    .link_write_data (g_copy[0].link_write_data), .link_read (g_copy[0].link_read),
    .link_read_index (g_copy[0].link_read_index), .link_read_data,
    .rsp_valid, .rsp_id, .rsp_nack,
    .retire_valid (g_copy[0].retire_valid), .retire_index (g_copy[0].retire_index),
    .response_port (g_copy[0].response_port), .response_tag (g_copy[0].response_tag),
    .fresh_hold, .issue_entry (issue_entry_in), .issue_pending, .slot_ok,
    .pick_valid (g_copy[0].pick_valid), .pick_entry (g_copy[0].pick_entry), .pick_index (g_copy[0].pick_index),
    .pick_port (g_copy[0].pick_port), .pick_aged (g_copy[0].pick_aged), .pick_retried (g_copy[0].pick_retried),
    .table_full (g_copy[0].table_full), .table_active (g_copy[0].table_active)
  );

  hot_table_mutant #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_mutant (
    .clk, .rst_n, .test_enable, .cfg_backoff, .cfg_age_limit,
    .in_valid (in_valid_in), .in_addr (in_addr_in), .in_compare (in_compare_in), .in_swap (in_swap_in),
    .in_tag (in_tag_in), .in_port (in_port_in),
    .lane_addr (g_copy[1].lane_addr), .lane_compare (g_copy[1].lane_compare), .lane_swap (g_copy[1].lane_swap),
    .lane_tag (g_copy[1].lane_tag), .lane_port (g_copy[1].lane_port), .lane_taken (g_copy[1].lane_taken),
    .lane_stall (g_copy[1].lane_stall), .room_sure (g_copy[1].room_sure), .lane_index,
    .fresh_valid (g_copy[1].fresh_valid), .fresh_entry (g_copy[1].fresh_entry),
    .link_write (g_copy[1].link_write), .link_write_index (g_copy[1].link_write_index),
    .link_write_data (g_copy[1].link_write_data), .link_read (g_copy[1].link_read),
    .link_read_index (g_copy[1].link_read_index), .link_read_data,
    .rsp_valid, .rsp_id, .rsp_nack,
    .retire_valid (g_copy[1].retire_valid), .retire_index (g_copy[1].retire_index),
    .response_port (g_copy[1].response_port), .response_tag (g_copy[1].response_tag),
    .fresh_hold, .issue_entry (issue_entry_in), .issue_pending, .slot_ok,
    .pick_valid (g_copy[1].pick_valid), .pick_entry (g_copy[1].pick_entry), .pick_index (g_copy[1].pick_index),
    .pick_port (g_copy[1].pick_port), .pick_aged (g_copy[1].pick_aged), .pick_retried (g_copy[1].pick_retried),
    .table_full (g_copy[1].table_full), .table_active (g_copy[1].table_active)
  );

  // registers outside the entries
  logic shared_equal;

  assign shared_equal = (u_written.lane_addr == u_mutant.lane_addr)
                      & (u_written.lane_compare == u_mutant.lane_compare)
                      & (u_written.lane_swap == u_mutant.lane_swap)
                      & (u_written.lane_tag == u_mutant.lane_tag)
                      & (u_written.lane_port == u_mutant.lane_port)
                      & (u_written.lane_match == u_mutant.lane_match)
                      & (u_written.lane_same == u_mutant.lane_same)
                      & (u_written.lane_valid == u_mutant.lane_valid)
                      & (u_written.last_entry == u_mutant.last_entry)
                      & (u_written.spare_entry == u_mutant.spare_entry)
                      & (u_written.settle == u_mutant.settle)
                      & (u_written.refill == u_mutant.refill)
                      & (u_written.now == u_mutant.now)
                      & (u_written.age_limit == u_mutant.age_limit)
                      & (u_written.age_threshold == u_mutant.age_threshold);

  // pair order
  localparam int PAIRS = TABLE_DEPTH * (TABLE_DEPTH - 1) / 2;

  logic [PAIRS-1:0] pair_equal;

  for (genvar first = 0; first < TABLE_DEPTH; first++) begin : g_first
    for (genvar second = first + 1; second < TABLE_DEPTH; second++) begin : g_second
      localparam int PAIR = first * TABLE_DEPTH - first * (first + 1) / 2 + second - first - 1;

      if ((first == ENTRY) || (second == ENTRY)) begin : g_mutated
        assign pair_equal[PAIR] = (u_written.older_pairs[PAIR] == u_mutant.older_pairs[PAIR])
                                | ~u_written.entry_valid[ENTRY];
      end else begin : g_same
        assign pair_equal[PAIR] = u_written.older_pairs[PAIR] == u_mutant.older_pairs[PAIR];
      end
    end
  end

  // registers of each entry
  logic [TABLE_DEPTH-1:0] entry_equal;

  for (genvar entry = 0; entry < TABLE_DEPTH; entry++) begin : g_entry
    logic fields_equal;
    logic head_overdue_equal;
    logic successor_overdue_equal;

    assign fields_equal = (u_written.g_entry[entry].valid_q == u_mutant.g_entry[entry].valid_q)
                        & (u_written.g_entry[entry].inflight_q == u_mutant.g_entry[entry].inflight_q)
                        & (u_written.g_entry[entry].successor_valid_q == u_mutant.g_entry[entry].successor_valid_q)
                        & (u_written.g_entry[entry].tail_is_successor_q
                           == u_mutant.g_entry[entry].tail_is_successor_q)
                        & (u_written.g_entry[entry].addr_q == u_mutant.g_entry[entry].addr_q)
                        & (u_written.g_entry[entry].head_index_q == u_mutant.g_entry[entry].head_index_q)
                        & (u_written.g_entry[entry].head_tag_q == u_mutant.g_entry[entry].head_tag_q)
                        & (u_written.g_entry[entry].head_port_q == u_mutant.g_entry[entry].head_port_q)
                        & (u_written.g_entry[entry].head_stamp_q == u_mutant.g_entry[entry].head_stamp_q)
                        & (u_written.g_entry[entry].successor_index_q == u_mutant.g_entry[entry].successor_index_q)
                        & (u_written.g_entry[entry].successor_tag_q == u_mutant.g_entry[entry].successor_tag_q)
                        & (u_written.g_entry[entry].successor_port_q == u_mutant.g_entry[entry].successor_port_q)
                        & (u_written.g_entry[entry].successor_stamp_q == u_mutant.g_entry[entry].successor_stamp_q)
                        & (u_written.g_entry[entry].tail_index_q == u_mutant.g_entry[entry].tail_index_q)
                        & (u_written.g_entry[entry].backoff_q == u_mutant.g_entry[entry].backoff_q)
                        & (u_written.g_entry[entry].retries_q == u_mutant.g_entry[entry].retries_q)
                        & (u_written.g_entry[entry].waiting_q == u_mutant.g_entry[entry].waiting_q);
    assign head_overdue_equal = u_written.g_entry[entry].head_overdue_q
                              == u_mutant.g_entry[entry].head_overdue_q;
    assign successor_overdue_equal = u_written.g_entry[entry].successor_overdue_q
                                   == u_mutant.g_entry[entry].successor_overdue_q;

    if (entry == ENTRY) begin : g_mutated
      assign entry_equal[entry] = fields_equal
                                & (head_overdue_equal | ~(u_written.g_entry[entry].valid_q
                                                          | u_written.settle[entry]))
                                & (successor_overdue_equal | ~(u_written.g_entry[entry].successor_valid_q
                                                               | u_written.refill[entry]));
    end else begin : g_same
      assign entry_equal[entry] = fields_equal & head_overdue_equal & successor_overdue_equal;
    end
  end

  // the two copies start from one arbitrary state, which the proof script gives them; with FROM_RESET
  // they are reset in the first cycle, for a mutant that is equivalent only in states that a reset reaches
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (FROM_RESET & first) begin
      assume (!rst_n);
    end
    invariant_shared: assert (shared_equal);
    invariant_pairs: assert (&pair_equal);
    invariant_entries: assert (&entry_equal);
    outputs_equal: assert (written_out[OUT_W-1:1] == mutant_out[OUT_W-1:1]);
    active_kept: assert ((written_out[0] == mutant_out[0]) | (ACTIVE_WIDENED & mutant_out[0]));
  end

  // Where the mutant widens the group enable, the table as written must raise it with every output that
  // the arbiter and the retry queue read under their own group gates (arbiter_survivor and
  // queue_survivor assume this).
  if (ACTIVE_WIDENED) begin : g_widened
    always_comb begin
      fresh_raises_active: assert (~g_copy[0].fresh_valid | g_copy[0].table_active);
      pick_raises_active: assert (~g_copy[0].pick_valid | g_copy[0].table_active);
      lane_raises_active: assert (~g_copy[0].lane_taken | g_copy[0].table_active);
      link_raises_active: assert (~(g_copy[0].link_write | g_copy[0].link_read) | g_copy[0].table_active);
      retire_raises_active: assert (~g_copy[0].retire_valid | g_copy[0].table_active);
    end
  end

  // States that a reset reaches under the ingress's hold, stated of the table as written from the cycle
  // after the first: a successor, or a refill under way, belongs to a valid entry; the spare entry is
  // free; and the entry that a lane finds through lane_same is valid. Together they make the other
  // invariants inductive where the mutant drops the successor term: a valid successor then implies a
  // valid entry, which keeps table_active raised.
  if (INGRESS_HOLDS) begin : g_reachable
    always_comb begin
      if (!first) begin
        successor_has_entry: assert (((u_written.successor_valid | u_written.refill) & ~u_written.entry_valid) == '0);
        spare_is_free: assert ((u_written.spare_entry & u_written.entry_valid) == '0);
        same_lane_entry_valid: assert (~(u_written.lane_valid & u_written.lane_same)
                                       | ((u_written.last_entry & ~u_written.entry_valid) == '0));
      end
    end
  end

endmodule
