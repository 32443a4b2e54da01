// Proof that the hot table with its busy term tied to 1 (top mutant 107 of the sign-off draw with seed 3,
// in u_slice4) gives the same outputs as the table as written, from any common start state, for every
// input sequence in which a bank response names a valid entry and a refill reads back the link word that
// the same copy wrote in the same busy period. u_written is the RTL; u_mutant is a copy of it in which
// 'in_valid | lane_valid' in the busy term is tied to 1, so that its busy-cycle counter also runs while
// the slice is empty.
//
// Every use of a stamp is relative to the counter or to another stamp, so the mutant's counter may run
// ahead by an offset (shift) that grows only while no entry is valid and no lane is held. The invariant
// below is checked at every step and is inductive. Until the counters first part, every register of the
// two copies is equal. From then on every register but the counter, the registered limit, the threshold,
// the stamps, the overdue flags and the pair order is equal, and
// - the head stamp of a valid entry, and its successor stamp while the successor is valid or is being
//   refilled, are ahead by the shift in the mutant, and the threshold is too while any entry is valid
// - the registered limit is equal while a lane is held or any entry is valid, since the mutant also
//   loads it in the empty cycles
// - the overdue flags of those stamps are equal, and so is the order of each pair of valid entries
// - at most one entry settles.
// The link word carries the whole counter out of the table, so the mutant writes its stamp field ahead by
// the shift and is given the written copy's read data with the same shift added to its stamp field.
module busy_survivor
  import cas_pkg::*;
#(
  parameter int TABLE_DEPTH = 26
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
  input  logic [NUM_PORTS-1:0]     slot_ok
);

  localparam int PAIRS = TABLE_DEPTH * (TABLE_DEPTH - 1) / 2;
  localparam int STAMP_LSB = QIDX_W + PORT_W + TAG_W;
  localparam int STAMP_MSB = STAMP_LSB + TIME_W - 1;

  // outputs of each copy but the link write data, packed in one vector in port order
  localparam int OUT_W = ADDR_W + 2 * DATA_W + TAG_W + PORT_W + 3 + 1 + TABLE_DEPTH + 1 + QIDX_W + 1
                       + QIDX_W + 1 + QIDX_W + PORT_W + TAG_W + 1 + TABLE_DEPTH + QIDX_W + PORT_W + 2 + 2;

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
                  fresh_valid, fresh_entry, link_write, link_write_index, link_read,
                  link_read_index, retire_valid, retire_index, response_port, response_tag, pick_valid,
                  pick_entry, pick_index, pick_port, pick_aged, pick_retried, table_full, table_active};
  end

  // counter offset and the mutant's link read data
  logic [TIME_W-1:0] shift;
  logic [DATA_W-1:0] mutant_read_data;

  assign shift = u_mutant.now - u_written.now;
  assign mutant_read_data = {link_read_data[DATA_W-1:STAMP_MSB+1], link_read_data[STAMP_MSB:STAMP_LSB] + shift,
                             link_read_data[STAMP_LSB-1:0]};

  hot_table #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_written (
    .clk, .rst_n, .test_enable, .cfg_backoff, .cfg_age_limit,
    .in_valid, .in_addr, .in_compare, .in_swap, .in_tag, .in_port,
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
    .fresh_hold, .issue_entry, .issue_pending, .slot_ok,
    .pick_valid (g_copy[0].pick_valid), .pick_entry (g_copy[0].pick_entry), .pick_index (g_copy[0].pick_index),
    .pick_port (g_copy[0].pick_port), .pick_aged (g_copy[0].pick_aged), .pick_retried (g_copy[0].pick_retried),
    .table_full (g_copy[0].table_full), .table_active (g_copy[0].table_active)
  );

  hot_table_mutant #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_mutant (
    .clk, .rst_n, .test_enable, .cfg_backoff, .cfg_age_limit,
    .in_valid, .in_addr, .in_compare, .in_swap, .in_tag, .in_port,
    .lane_addr (g_copy[1].lane_addr), .lane_compare (g_copy[1].lane_compare), .lane_swap (g_copy[1].lane_swap),
    .lane_tag (g_copy[1].lane_tag), .lane_port (g_copy[1].lane_port), .lane_taken (g_copy[1].lane_taken),
    .lane_stall (g_copy[1].lane_stall), .room_sure (g_copy[1].room_sure), .lane_index,
    .fresh_valid (g_copy[1].fresh_valid), .fresh_entry (g_copy[1].fresh_entry),
    .link_write (g_copy[1].link_write), .link_write_index (g_copy[1].link_write_index),
    .link_write_data (g_copy[1].link_write_data), .link_read (g_copy[1].link_read),
    .link_read_index (g_copy[1].link_read_index), .link_read_data (mutant_read_data),
    .rsp_valid, .rsp_id, .rsp_nack,
    .retire_valid (g_copy[1].retire_valid), .retire_index (g_copy[1].retire_index),
    .response_port (g_copy[1].response_port), .response_tag (g_copy[1].response_tag),
    .fresh_hold, .issue_entry, .issue_pending, .slot_ok,
    .pick_valid (g_copy[1].pick_valid), .pick_entry (g_copy[1].pick_entry), .pick_index (g_copy[1].pick_index),
    .pick_port (g_copy[1].pick_port), .pick_aged (g_copy[1].pick_aged), .pick_retried (g_copy[1].pick_retried),
    .table_full (g_copy[1].table_full), .table_active (g_copy[1].table_active)
  );

  // The counters part once the mutant counts a cycle that the written copy does not. The flag stays set
  // after a reset, which the invariant of parted copies covers.
  logic parted_q = 1'b0;
  logic parted;

  assign parted = parted_q | (shift != '0);

  always_ff @(posedge clk) begin
    parted_q <= parted;
  end

  // bank responses
  logic [TABLE_DEPTH-1:0] response_entry;

  for (genvar entry = 0; entry < TABLE_DEPTH; entry++) begin : g_response
    assign response_entry[entry] = rsp_valid & (rsp_id == ID_W'(entry));
  end

  // registers outside the entries
  logic [TABLE_DEPTH-1:0] valid;
  logic                   shared_equal;
  logic                   count_equal;
  logic                   threshold_ahead;
  logic                   limit_equal;
  logic                   settle_single;

  assign valid = u_written.entry_valid;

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
                      & (u_written.refill == u_mutant.refill);
  assign count_equal = (u_written.now == u_mutant.now) & (u_written.age_limit == u_mutant.age_limit)
                     & (u_written.age_threshold == u_mutant.age_threshold);
  assign threshold_ahead = ~|valid | (u_mutant.age_threshold - u_written.age_threshold == shift[STAMP_W-1:0]);
  assign limit_equal = ~(u_written.lane_valid | (|valid)) | (u_written.age_limit == u_mutant.age_limit);
  assign settle_single = (u_written.settle & (u_written.settle - TABLE_DEPTH'(1))) == '0;

  // pair order
  logic [PAIRS-1:0] pair_equal;

  for (genvar first = 0; first < TABLE_DEPTH; first++) begin : g_first
    for (genvar second = first + 1; second < TABLE_DEPTH; second++) begin : g_second
      localparam int PAIR = first * TABLE_DEPTH - first * (first + 1) / 2 + second - first - 1;

      assign pair_equal[PAIR] = (u_written.older_pairs[PAIR] == u_mutant.older_pairs[PAIR])
                              | (parted & ~(valid[first] & valid[second]));
    end
  end

  // registers of each entry
  logic [TABLE_DEPTH-1:0] entry_equal;

  for (genvar entry = 0; entry < TABLE_DEPTH; entry++) begin : g_entry
    logic fields_equal;
    logic successor_live;
    logic head_kept;
    logic successor_kept;

    assign fields_equal = (u_written.g_entry[entry].valid_q == u_mutant.g_entry[entry].valid_q)
                        & (u_written.g_entry[entry].inflight_q == u_mutant.g_entry[entry].inflight_q)
                        & (u_written.g_entry[entry].successor_valid_q == u_mutant.g_entry[entry].successor_valid_q)
                        & (u_written.g_entry[entry].tail_is_successor_q
                           == u_mutant.g_entry[entry].tail_is_successor_q)
                        & (u_written.g_entry[entry].addr_q == u_mutant.g_entry[entry].addr_q)
                        & (u_written.g_entry[entry].head_index_q == u_mutant.g_entry[entry].head_index_q)
                        & (u_written.g_entry[entry].head_tag_q == u_mutant.g_entry[entry].head_tag_q)
                        & (u_written.g_entry[entry].head_port_q == u_mutant.g_entry[entry].head_port_q)
                        & (u_written.g_entry[entry].successor_index_q == u_mutant.g_entry[entry].successor_index_q)
                        & (u_written.g_entry[entry].successor_tag_q == u_mutant.g_entry[entry].successor_tag_q)
                        & (u_written.g_entry[entry].successor_port_q == u_mutant.g_entry[entry].successor_port_q)
                        & (u_written.g_entry[entry].tail_index_q == u_mutant.g_entry[entry].tail_index_q)
                        & (u_written.g_entry[entry].backoff_q == u_mutant.g_entry[entry].backoff_q)
                        & (u_written.g_entry[entry].retries_q == u_mutant.g_entry[entry].retries_q)
                        & (u_written.g_entry[entry].waiting_q == u_mutant.g_entry[entry].waiting_q);

    assign successor_live = valid[entry] & (u_written.successor_valid[entry] | u_written.refill[entry]);

    // stamp and overdue flag, equal before the counters part and ahead by the shift after it
    assign head_kept = parted
      ? (~valid[entry]
         | ((u_mutant.g_entry[entry].head_stamp_q - u_written.g_entry[entry].head_stamp_q
             == shift[STAMP_W-1:0])
            & (u_mutant.g_entry[entry].head_overdue_q == u_written.g_entry[entry].head_overdue_q)))
      : ((u_mutant.g_entry[entry].head_stamp_q == u_written.g_entry[entry].head_stamp_q)
         & (u_mutant.g_entry[entry].head_overdue_q == u_written.g_entry[entry].head_overdue_q));

    assign successor_kept = parted
      ? (~successor_live
         | ((u_mutant.g_entry[entry].successor_stamp_q - u_written.g_entry[entry].successor_stamp_q
             == shift[STAMP_W-1:0])
            & (u_mutant.g_entry[entry].successor_overdue_q == u_written.g_entry[entry].successor_overdue_q)))
      : ((u_mutant.g_entry[entry].successor_stamp_q == u_written.g_entry[entry].successor_stamp_q)
         & (u_mutant.g_entry[entry].successor_overdue_q == u_written.g_entry[entry].successor_overdue_q));

    assign entry_equal[entry] = fields_equal & head_kept & successor_kept;
  end

  // the two copies start from one arbitrary state, which the proof script gives them
  always_comb begin
    response_to_valid: assume (~|(response_entry & ~valid));
    invariant_shared: assert (shared_equal);
    invariant_count: assert (parted ? (threshold_ahead & limit_equal & settle_single) : count_equal);
    invariant_pairs: assert (&pair_equal);
    invariant_entries: assert (&entry_equal);
    outputs_equal: assert (g_copy[0].out == g_copy[1].out);
    link_word_ahead: assert ((g_copy[1].link_write_data[DATA_W-1:STAMP_MSB+1]
                              == g_copy[0].link_write_data[DATA_W-1:STAMP_MSB+1])
                             & (g_copy[1].link_write_data[STAMP_LSB-1:0] == g_copy[0].link_write_data[STAMP_LSB-1:0])
                             & (g_copy[1].link_write_data[STAMP_MSB:STAMP_LSB]
                                - g_copy[0].link_write_data[STAMP_MSB:STAMP_LSB] == shift));
  end

endmodule
