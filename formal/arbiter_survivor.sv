// Proof that the issue arbiter with its group clock gate always enabled gives the same outputs as the
// arbiter as written, from any common start state and for every input sequence in which a fresh lane or a
// pick comes only with the table's group enable (table_active). u_written is the RTL; u_mutant is a copy
// of it in which that gate's enable is tied to 1. The table guarantees the assumption (table_survivor
// asserts it of the table as written). The arbiter reads table_active only in that enable, so the proof
// covers every mutant that only widens table_active (slice mutants 90 and 100 of the sign-off draw with
// seed 3): the arbiter cannot tell them apart.
module arbiter_survivor
  import cas_pkg::*;
#(
  parameter int TABLE_DEPTH = 26
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   fresh_valid,
  input  logic [TABLE_DEPTH-1:0] fresh_entry,
  input  logic [PORT_W-1:0]      fresh_port,
  input  logic [ADDR_W-1:0]      fresh_addr,
  input  logic [DATA_W-1:0]      fresh_compare,
  input  logic [DATA_W-1:0]      fresh_swap,
  input  logic                   pick_valid,
  input  logic [TABLE_DEPTH-1:0] pick_entry,
  input  logic [PORT_W-1:0]      pick_port,
  input  logic                   pick_aged,
  input  logic                   pick_retried,
  input  logic [ADDR_W-1:0]      retry_addr,
  input  logic [DATA_W-1:0]      retry_compare,
  input  logic [DATA_W-1:0]      retry_swap,
  input  logic                   credit_ok,
  input  logic [NUM_PORTS-1:0]   slot_ok,
  input  logic                   table_active
);

  localparam int OUT_W = TABLE_DEPTH + 1 + TABLE_DEPTH + PORT_W + 1 + 1 + 1 + 1 + ADDR_W + 2 * DATA_W + ID_W;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [TABLE_DEPTH-1:0] fresh_hold;
    logic                   issue_now;
    logic [TABLE_DEPTH-1:0] issue_entry;
    logic [PORT_W-1:0]      issue_port;
    logic                   retry_now;
    logic                   credit_wait;
    logic                   issue_pending;
    logic                   issue_valid;
    logic [ADDR_W-1:0]      issue_addr;
    logic [DATA_W-1:0]      issue_compare;
    logic [DATA_W-1:0]      issue_swap;
    logic [ID_W-1:0]        issue_id;
    logic [OUT_W-1:0]       out;

    assign out = {fresh_hold, issue_now, issue_entry, issue_port, retry_now, credit_wait, issue_pending,
                  issue_valid, issue_addr, issue_compare, issue_swap, issue_id};
  end

  issue_arbiter #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_written (
    .clk, .rst_n, .test_enable,
    .fresh_valid, .fresh_entry, .fresh_port, .fresh_addr, .fresh_compare, .fresh_swap,
    .fresh_hold (g_copy[0].fresh_hold),
    .pick_valid, .pick_entry, .pick_port, .pick_aged, .pick_retried, .retry_addr, .retry_compare, .retry_swap,
    .credit_ok, .slot_ok,
    .issue_now (g_copy[0].issue_now), .issue_entry (g_copy[0].issue_entry), .issue_port (g_copy[0].issue_port),
    .retry_now (g_copy[0].retry_now), .credit_wait (g_copy[0].credit_wait),
    .issue_pending (g_copy[0].issue_pending), .issue_valid (g_copy[0].issue_valid),
    .issue_addr (g_copy[0].issue_addr), .issue_compare (g_copy[0].issue_compare),
    .issue_swap (g_copy[0].issue_swap), .issue_id (g_copy[0].issue_id),
    .table_active
  );

  issue_arbiter_mutant #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_mutant (
    .clk, .rst_n, .test_enable,
    .fresh_valid, .fresh_entry, .fresh_port, .fresh_addr, .fresh_compare, .fresh_swap,
    .fresh_hold (g_copy[1].fresh_hold),
    .pick_valid, .pick_entry, .pick_port, .pick_aged, .pick_retried, .retry_addr, .retry_compare, .retry_swap,
    .credit_ok, .slot_ok,
    .issue_now (g_copy[1].issue_now), .issue_entry (g_copy[1].issue_entry), .issue_port (g_copy[1].issue_port),
    .retry_now (g_copy[1].retry_now), .credit_wait (g_copy[1].credit_wait),
    .issue_pending (g_copy[1].issue_pending), .issue_valid (g_copy[1].issue_valid),
    .issue_addr (g_copy[1].issue_addr), .issue_compare (g_copy[1].issue_compare),
    .issue_swap (g_copy[1].issue_swap), .issue_id (g_copy[1].issue_id),
    .table_active
  );

  // the two copies start from one arbitrary state, which the proof script gives them
  always_comb begin
    fresh_needs_table: assume (~fresh_valid | table_active);
    pick_needs_table: assume (~pick_valid | table_active);
    outputs_equal: assert (g_copy[0].out == g_copy[1].out);
    // what the table assumes of the arbiter as written
    issue_holds_lane: assert (~(|g_copy[0].issue_entry) | g_copy[0].issue_pending);
  end

endmodule
