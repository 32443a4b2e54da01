module issue_arbiter
  import cas_pkg::*;
#(
  parameter int TABLE_DEPTH = 32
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
  output logic [TABLE_DEPTH-1:0] fresh_hold,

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

  output logic                   issue_now,
  output logic [TABLE_DEPTH-1:0] issue_entry,
  output logic [PORT_W-1:0]      issue_port,
  output logic                   retry_now,
  output logic                   credit_wait,
  output logic                   issue_pending,

  output logic                   issue_valid,
  output logic [ADDR_W-1:0]      issue_addr,
  output logic [DATA_W-1:0]      issue_compare,
  output logic [DATA_W-1:0]      issue_swap,
  output logic [ID_W-1:0]        issue_id,

  input  logic                   table_active
);

  // fresh lane, one cycle after its table cycle
  logic                   held_valid;
  logic [TABLE_DEPTH-1:0] held_entry;
  logic [PORT_W-1:0]      held_port;
  logic [ADDR_W-1:0]      held_addr;
  logic [DATA_W-1:0]      held_compare;
  logic [DATA_W-1:0]      held_swap;

  // retry head picked in the previous cycle, its fields arriving from the macros
  logic                   candidate_valid;
  logic [TABLE_DEPTH-1:0] candidate_entry;
  logic [PORT_W-1:0]      candidate_port;
  logic                   candidate_aged;
  logic                   candidate_retried;

  logic                   fresh_ready;
  logic                   retry_ready;
  logic                   retry_issue;
  logic                   fresh_issue;
  logic [ID_W-1:0]        issue_id_next;

  logic arbiter_clk;
  logic held_data_clk;
  logic held_control_clk;
  logic candidate_clk;
  logic issue_data_clk;
  logic issue_control_clk;

  // arbiter group gate
  // a fresh lane or a pick needs the table's group enable, and the rest comes from the lanes held here.
  clock_gate u_arbiter_gate (
    .clk         (clk),
    .enable      (~rst_n | table_active | issue_pending | issue_valid),
    .test_enable (test_enable),
    .gated_clk   (arbiter_clk)
  );

  // fresh lane
  clock_gate u_held_data_gate (
    .clk         (arbiter_clk),
    .enable      (fresh_valid),
    .test_enable (test_enable),
    .gated_clk   (held_data_clk)
  );

  always_ff @(posedge held_data_clk) begin
    held_entry <= fresh_entry;
    held_port <= fresh_port;
    held_addr <= fresh_addr;
    held_compare <= fresh_compare;
    held_swap <= fresh_swap;
  end

  clock_gate u_held_control_gate (
    .clk         (arbiter_clk),
    .enable      (~rst_n | fresh_valid | held_valid),
    .test_enable (test_enable),
    .gated_clk   (held_control_clk)
  );

  always_ff @(posedge held_control_clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= fresh_valid;
    end
  end

  assign fresh_hold = {TABLE_DEPTH{held_valid}} & held_entry;

  // retry candidate
  clock_gate u_candidate_gate (
    .clk         (arbiter_clk),
    .enable      (~rst_n | pick_valid | candidate_valid),
    .test_enable (test_enable),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= pick_valid;
    end
  end

  always_ff @(posedge candidate_clk) begin
    candidate_entry <= pick_entry;
    candidate_port <= pick_port;
    candidate_aged <= pick_aged;
    candidate_retried <= pick_retried;
  end

  // choice
  // a fresh lane goes first unless the retry head has passed the age limit. a fresh lane that is not
  // issued here becomes a retry head of its entry.
  assign fresh_ready = held_valid & slot_ok[held_port] & credit_ok;
  assign retry_ready = candidate_valid & slot_ok[candidate_port] & credit_ok;
  assign retry_issue = retry_ready & (candidate_aged | ~fresh_ready);
  assign fresh_issue = fresh_ready & ~retry_issue;

  assign issue_now = retry_issue | fresh_issue;
  assign issue_entry = retry_issue ? candidate_entry : ({TABLE_DEPTH{fresh_issue}} & held_entry);
  assign issue_port = retry_issue ? candidate_port : held_port;
  assign retry_now = retry_issue & candidate_retried;
  assign credit_wait = (held_valid | candidate_valid) & ~credit_ok;
  assign issue_pending = held_valid | candidate_valid;

  always_comb begin
    issue_id_next = '0;
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      issue_id_next = issue_id_next | ({ID_W{issue_entry[entry]}} & ID_W'(entry));
    end
  end

  // issue register
  clock_gate u_issue_data_gate (
    .clk         (arbiter_clk),
    .enable      (issue_now),
    .test_enable (test_enable),
    .gated_clk   (issue_data_clk)
  );

  always_ff @(posedge issue_data_clk) begin
    issue_id <= issue_id_next;
    if (retry_issue) begin
      issue_addr <= retry_addr;
      issue_compare <= retry_compare;
      issue_swap <= retry_swap;
    end else begin
      issue_addr <= held_addr;
      issue_compare <= held_compare;
      issue_swap <= held_swap;
    end
  end

  clock_gate u_issue_control_gate (
    .clk         (arbiter_clk),
    .enable      (~rst_n | issue_now | issue_valid),
    .test_enable (test_enable),
    .gated_clk   (issue_control_clk)
  );

  always_ff @(posedge issue_control_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_now;
    end
  end

endmodule
