// Proof that the retry queue with its group clock gate always enabled gives the same outputs as the queue
// as written, from any common start state and for every input sequence in which a lane, a pick, a link
// access or a release comes only with the table's group enable (table_active). u_written is the RTL;
// u_mutant is a copy of it in which that gate's enable is tied to 1. The table guarantees that restriction
// (table_survivor asserts it of the table as written). The queue reads table_active only in that enable,
// so the proof covers every mutant that only widens table_active (slice mutants 90 and 100 of the
// sign-off draw with seed 3): the queue cannot tell them apart. The register files are read as their
// behavioural model.
module queue_survivor
  import cas_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              lane_valid,
  input  logic [ADDR_W-1:0] lane_addr,
  input  logic [DATA_W-1:0] lane_compare,
  input  logic [DATA_W-1:0] lane_swap,
  input  logic [TAG_W-1:0]  lane_tag,
  input  logic [PORT_W-1:0] lane_port,
  input  logic              pick_valid,
  input  logic [QIDX_W-1:0] pick_index,
  input  logic              link_write,
  input  logic [QIDX_W-1:0] link_write_index,
  input  logic [DATA_W-1:0] link_write_data,
  input  logic              link_read,
  input  logic [QIDX_W-1:0] link_read_index,
  input  logic              release_valid,
  input  logic [QIDX_W-1:0] release_index,
  input  logic              table_active
);

  localparam int OUT_W = QIDX_W + ADDR_W + 3 * DATA_W + 1;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [QIDX_W-1:0] lane_index;
    logic [ADDR_W-1:0] retry_addr;
    logic [DATA_W-1:0] retry_compare;
    logic [DATA_W-1:0] retry_swap;
    logic [DATA_W-1:0] link_read_data;
    logic              queue_full;
    logic [OUT_W-1:0]  out;

    assign out = {lane_index, retry_addr, retry_compare, retry_swap, link_read_data, queue_full};
  end

  // a lane, a pick, a link access or a release comes only with the table's group enable: the inputs are
  // restricted so by construction rather than by assumptions, which the register correspondence of the
  // checker reads
  logic lane_valid_in;
  logic pick_valid_in;
  logic link_write_in;
  logic link_read_in;
  logic release_valid_in;

  assign lane_valid_in = lane_valid & table_active;
  assign pick_valid_in = pick_valid & table_active;
  assign link_write_in = link_write & table_active;
  assign link_read_in = link_read & table_active;
  assign release_valid_in = release_valid & table_active;

  retry_queue u_written (
    .clk, .rst_n, .test_enable,
    .lane_valid (lane_valid_in), .lane_addr, .lane_compare, .lane_swap, .lane_tag, .lane_port,
    .lane_index (g_copy[0].lane_index),
    .pick_valid (pick_valid_in), .pick_index, .retry_addr (g_copy[0].retry_addr), .retry_compare (g_copy[0].retry_compare),
    .retry_swap (g_copy[0].retry_swap),
    .link_write (link_write_in), .link_write_index, .link_write_data, .link_read (link_read_in), .link_read_index,
    .link_read_data (g_copy[0].link_read_data),
    .release_valid (release_valid_in), .release_index, .queue_full (g_copy[0].queue_full),
    .table_active
  );

  retry_queue_mutant u_mutant (
    .clk, .rst_n, .test_enable,
    .lane_valid (lane_valid_in), .lane_addr, .lane_compare, .lane_swap, .lane_tag, .lane_port,
    .lane_index (g_copy[1].lane_index),
    .pick_valid (pick_valid_in), .pick_index, .retry_addr (g_copy[1].retry_addr), .retry_compare (g_copy[1].retry_compare),
    .retry_swap (g_copy[1].retry_swap),
    .link_write (link_write_in), .link_write_index, .link_write_data, .link_read (link_read_in), .link_read_index,
    .link_read_data (g_copy[1].link_read_data),
    .release_valid (release_valid_in), .release_index, .queue_full (g_copy[1].queue_full),
    .table_active
  );

  // the two copies start from one arbitrary state, which the proof script gives them
  always_comb begin
    outputs_equal: assert (g_copy[0].out == g_copy[1].out);
  end

endmodule
