// Proof that the slice ingress with its control clock gate always enabled (top mutant 8 of the sign-off
// draw, in u_slice1) gives the same outputs as the ingress as written, from any common start state and
// for every input sequence. u_written is the RTL; u_mutant is a copy of it in which the reset term of the
// control gate enable is tied so that the enable is always 1.
//
// Unlike the table's, this mutant is equivalent only from reset: in a state that no reset reaches the
// readies could disagree with the counts, and the always-running gate would correct them. So rst_n is
// low in the first cycle. The invariant below is checked at every step: every register of the two copies
// is equal. While the written gate is closed the queue is empty, nothing is accepted and no index
// returns, so each control register would take the value that it holds: the readies were last computed
// from the counts that they still see, which the third invariant states for the written copy.
module ingress_survivor
  import cas_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              req0_valid,
  input  logic [ADDR_W-1:0] req0_addr,
  input  logic [DATA_W-1:0] req0_compare,
  input  logic [DATA_W-1:0] req0_swap,
  input  logic [TAG_W-1:0]  req0_tag,
  input  logic [PORT_W-1:0] req0_port,
  input  logic              req1_valid,
  input  logic [ADDR_W-1:0] req1_addr,
  input  logic [DATA_W-1:0] req1_compare,
  input  logic [DATA_W-1:0] req1_swap,
  input  logic [TAG_W-1:0]  req1_tag,
  input  logic [PORT_W-1:0] req1_port,
  input  logic              lane_stall,
  input  logic              room_sure,
  input  logic              index_freed
);

  localparam int OUT_W = 2 + 1 + ADDR_W + 2 * DATA_W + TAG_W + PORT_W + 2;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic              req0_ready;
    logic              req1_ready;
    logic              head_valid;
    logic [ADDR_W-1:0] head_addr;
    logic [DATA_W-1:0] head_compare;
    logic [DATA_W-1:0] head_swap;
    logic [TAG_W-1:0]  head_tag;
    logic [PORT_W-1:0] head_port;
    logic [1:0]        accept_count;
    logic [OUT_W-1:0]  out;

    assign out = {req0_ready, req1_ready, head_valid, head_addr, head_compare, head_swap, head_tag, head_port,
                  accept_count};
  end

  slice_ingress u_written (
    .clk, .rst_n, .test_enable,
    .req0_valid, .req0_ready (g_copy[0].req0_ready), .req0_addr, .req0_compare, .req0_swap, .req0_tag, .req0_port,
    .req1_valid, .req1_ready (g_copy[0].req1_ready), .req1_addr, .req1_compare, .req1_swap, .req1_tag, .req1_port,
    .head_valid (g_copy[0].head_valid), .head_addr (g_copy[0].head_addr), .head_compare (g_copy[0].head_compare),
    .head_swap (g_copy[0].head_swap), .head_tag (g_copy[0].head_tag), .head_port (g_copy[0].head_port),
    .lane_stall, .room_sure, .index_freed, .accept_count (g_copy[0].accept_count)
  );

  slice_ingress_mutant u_mutant (
    .clk, .rst_n, .test_enable,
    .req0_valid, .req0_ready (g_copy[1].req0_ready), .req0_addr, .req0_compare, .req0_swap, .req0_tag, .req0_port,
    .req1_valid, .req1_ready (g_copy[1].req1_ready), .req1_addr, .req1_compare, .req1_swap, .req1_tag, .req1_port,
    .head_valid (g_copy[1].head_valid), .head_addr (g_copy[1].head_addr), .head_compare (g_copy[1].head_compare),
    .head_swap (g_copy[1].head_swap), .head_tag (g_copy[1].head_tag), .head_port (g_copy[1].head_port),
    .lane_stall, .room_sure, .index_freed, .accept_count (g_copy[1].accept_count)
  );

  logic control_equal;
  logic readies_held;
  logic [INGRESS_DEPTH-1:0] slot_equal;

  assign control_equal = (u_written.write_slot == u_mutant.write_slot)
                       & (u_written.read_slot == u_mutant.read_slot)
                       & (u_written.count == u_mutant.count)
                       & (u_written.index_room == u_mutant.index_room)
                       & (u_written.req0_ready == u_mutant.req0_ready)
                       & (u_written.req1_ready == u_mutant.req1_ready)
                       & (u_written.started == u_mutant.started)
                       & (u_written.index_returned == u_mutant.index_returned);

  // after reset, an empty queue has the readies of its index room
  assign readies_held = ~u_written.started | (u_written.count != '0)
                      | ((u_written.req0_ready == (u_written.index_room >= 1))
                         & (u_written.req1_ready == (u_written.index_room >= 2)));

  for (genvar slot = 0; slot < INGRESS_DEPTH; slot++) begin : g_slot
    assign slot_equal[slot] = (u_written.g_slot[slot].addr_q == u_mutant.g_slot[slot].addr_q)
                            & (u_written.g_slot[slot].compare_q == u_mutant.g_slot[slot].compare_q)
                            & (u_written.g_slot[slot].swap_q == u_mutant.g_slot[slot].swap_q)
                            & (u_written.g_slot[slot].tag_q == u_mutant.g_slot[slot].tag_q)
                            & (u_written.g_slot[slot].port_q == u_mutant.g_slot[slot].port_q);
  end

  // the two copies start from one arbitrary state, which the proof script gives them, and are reset in
  // the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    invariant_control: assert (control_equal);
    invariant_slots: assert (&slot_equal);
    invariant_readies: assert (first | readies_held);
    outputs_equal: assert (g_copy[0].out == g_copy[1].out);
  end

endmodule
