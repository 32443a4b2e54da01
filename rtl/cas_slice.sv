module cas_slice
  import cas_pkg::*;
#(
  parameter int TABLE_DEPTH = 26
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  input  logic                         req0_valid,
  output logic                         req0_ready,
  input  logic [ADDR_W-1:0]            req0_addr,
  input  logic [DATA_W-1:0]            req0_compare,
  input  logic [DATA_W-1:0]            req0_swap,
  input  logic [TAG_W-1:0]             req0_tag,
  input  logic [PORT_W-1:0]            req0_port,

  input  logic                         req1_valid,
  output logic                         req1_ready,
  input  logic [ADDR_W-1:0]            req1_addr,
  input  logic [DATA_W-1:0]            req1_compare,
  input  logic [DATA_W-1:0]            req1_swap,
  input  logic [TAG_W-1:0]             req1_tag,
  input  logic [PORT_W-1:0]            req1_port,

  output logic                         rsp_valid,
  input  logic [NUM_PORTS-1:0]         rsp_ready,
  output logic [DATA_W-1:0]            rsp_data,
  output logic [TAG_W-1:0]             rsp_tag,
  output logic [PORT_W-1:0]            rsp_port,

  input  logic [CFG_BACKOFF_W-1:0]     cfg_backoff,
  input  logic [CFG_AGE_W-1:0]         cfg_age_limit,

  input  logic                         stat_in_valid,
  input  logic                         stat_in_done,
  input  logic [STAT_HOPS_W-1:0]       stat_in_hops,
  input  logic [STAT_SEL_W-1:0]        stat_in_counter,
  input  logic [STAT_DATA_W-1:0]       stat_in_data,
  output logic                         stat_out_valid,
  output logic                         stat_out_done,
  output logic [STAT_HOPS_W-1:0]       stat_out_hops,
  output logic [STAT_SEL_W-1:0]        stat_out_counter,
  output logic [STAT_DATA_W-1:0]       stat_out_data,

  output logic                         bank_req_valid,
  output logic [ADDR_W-1:0]            bank_req_addr,
  output logic [DATA_W-1:0]            bank_req_compare,
  output logic [DATA_W-1:0]            bank_req_swap,
  output logic [ID_W-1:0]              bank_req_id,
  input  logic                         bank_credit,
  input  logic                         bank_rsp_valid,
  input  logic [ID_W-1:0]              bank_rsp_id,
  input  logic [DATA_W-1:0]            bank_rsp_data,
  input  logic                         bank_rsp_nack
);

  localparam int UNITS = 7;
  localparam int INGRESS = 0;
  localparam int TABLE = 1;
  localparam int QUEUE = 2;
  localparam int ARBITER = 3;
  localparam int BANK = 4;
  localparam int EGRESS = 5;
  localparam int STATS = 6;

  logic             reset_pin_n;
  logic [UNITS-1:0] unit_rst_n;

  logic [CFG_BACKOFF_W-1:0] backoff_base;
  logic [CFG_AGE_W-1:0]     age_limit;

  // ingress to table
  logic              head_valid;
  logic [ADDR_W-1:0] head_addr;
  logic [DATA_W-1:0] head_compare;
  logic [DATA_W-1:0] head_swap;
  logic [TAG_W-1:0]  head_tag;
  logic [PORT_W-1:0] head_port;
  logic [1:0]        accept_count;

  // table cycle
  logic [ADDR_W-1:0] lane_addr;
  logic [DATA_W-1:0] lane_compare;
  logic [DATA_W-1:0] lane_swap;
  logic [TAG_W-1:0]  lane_tag;
  logic [PORT_W-1:0] lane_port;
  logic              lane_taken;
  logic              lane_stall;
  logic              room_sure;
  logic [QIDX_W-1:0] lane_index;
  logic              table_full;
  logic              table_active;
  logic              queue_full;

  // links
  logic              link_write;
  logic [QIDX_W-1:0] link_write_index;
  logic [DATA_W-1:0] link_write_data;
  logic              link_read;
  logic [QIDX_W-1:0] link_read_index;
  logic [DATA_W-1:0] link_read_data;

  // responses
  logic              response_valid;
  logic [ID_W-1:0]   response_id;
  logic [DATA_W-1:0] response_data;
  logic              response_nack;
  logic              retire_valid;
  logic [QIDX_W-1:0] retire_index;
  logic [PORT_W-1:0] response_port;
  logic [TAG_W-1:0]  response_tag;
  logic              nack_valid;
  logic              rsp_done;

  // issue
  logic                   fresh_valid;
  logic [TABLE_DEPTH-1:0] fresh_entry;
  logic [TABLE_DEPTH-1:0] fresh_hold;
  logic                   pick_valid;
  logic [TABLE_DEPTH-1:0] pick_entry;
  logic [QIDX_W-1:0]      pick_index;
  logic [PORT_W-1:0]      pick_port;
  logic                   pick_aged;
  logic                   pick_retried;
  logic [ADDR_W-1:0]      retry_addr;
  logic [DATA_W-1:0]      retry_compare;
  logic [DATA_W-1:0]      retry_swap;
  logic                   credit_ok;
  logic [NUM_PORTS-1:0]   slot_ok;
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

  // reset register and one fan-out stage, a copy for each unit
  always_ff @(posedge core_clk) begin
    reset_pin_n <= core_rst_n;
    unit_rst_n <= {UNITS{reset_pin_n}};
  end

  // settings reload in every cycle, so a core reset alone keeps them
  always_ff @(posedge core_clk) begin
    backoff_base <= cfg_backoff;
    age_limit <= cfg_age_limit;
  end

  // chains are stitched in layout
  assign scan_out = '0;

  slice_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (unit_rst_n[INGRESS]),
    .test_enable  (scan_en),
    .req0_valid   (req0_valid),
    .req0_ready   (req0_ready),
    .req0_addr    (req0_addr),
    .req0_compare (req0_compare),
    .req0_swap    (req0_swap),
    .req0_tag     (req0_tag),
    .req0_port    (req0_port),
    .req1_valid   (req1_valid),
    .req1_ready   (req1_ready),
    .req1_addr    (req1_addr),
    .req1_compare (req1_compare),
    .req1_swap    (req1_swap),
    .req1_tag     (req1_tag),
    .req1_port    (req1_port),
    .head_valid   (head_valid),
    .head_addr    (head_addr),
    .head_compare (head_compare),
    .head_swap    (head_swap),
    .head_tag     (head_tag),
    .head_port    (head_port),
    .lane_stall   (lane_stall),
    .room_sure    (room_sure),
    .index_freed  (retire_valid),
    .accept_count (accept_count)
  );

  hot_table #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_table (
    .clk              (core_clk),
    .rst_n            (unit_rst_n[TABLE]),
    .test_enable      (scan_en),
    .cfg_backoff      (backoff_base),
    .cfg_age_limit    (age_limit),
    .in_valid         (head_valid),
    .in_addr          (head_addr),
    .in_compare       (head_compare),
    .in_swap          (head_swap),
    .in_tag           (head_tag),
    .in_port          (head_port),
    .lane_addr        (lane_addr),
    .lane_compare     (lane_compare),
    .lane_swap        (lane_swap),
    .lane_tag         (lane_tag),
    .lane_port        (lane_port),
    .lane_taken       (lane_taken),
    .lane_stall       (lane_stall),
    .room_sure        (room_sure),
    .lane_index       (lane_index),
    .fresh_valid      (fresh_valid),
    .fresh_entry      (fresh_entry),
    .link_write       (link_write),
    .link_write_index (link_write_index),
    .link_write_data  (link_write_data),
    .link_read        (link_read),
    .link_read_index  (link_read_index),
    .link_read_data   (link_read_data),
    .rsp_valid        (response_valid),
    .rsp_id           (response_id),
    .rsp_nack         (response_nack),
    .retire_valid     (retire_valid),
    .retire_index     (retire_index),
    .response_port    (response_port),
    .response_tag     (response_tag),
    .fresh_hold       (fresh_hold),
    .issue_entry      (issue_entry),
    .issue_pending    (issue_pending),
    .slot_ok          (slot_ok),
    .pick_valid       (pick_valid),
    .pick_entry       (pick_entry),
    .pick_index       (pick_index),
    .pick_port        (pick_port),
    .pick_aged        (pick_aged),
    .pick_retried     (pick_retried),
    .table_full       (table_full),
    .table_active     (table_active)
  );

  retry_queue u_queue (
    .clk              (core_clk),
    .rst_n            (unit_rst_n[QUEUE]),
    .test_enable      (scan_en),
    .lane_valid       (lane_taken),
    .lane_addr        (lane_addr),
    .lane_compare     (lane_compare),
    .lane_swap        (lane_swap),
    .lane_tag         (lane_tag),
    .lane_port        (lane_port),
    .lane_index       (lane_index),
    .pick_valid       (pick_valid),
    .pick_index       (pick_index),
    .retry_addr       (retry_addr),
    .retry_compare    (retry_compare),
    .retry_swap       (retry_swap),
    .link_write       (link_write),
    .link_write_index (link_write_index),
    .link_write_data  (link_write_data),
    .link_read        (link_read),
    .link_read_index  (link_read_index),
    .link_read_data   (link_read_data),
    .release_valid    (retire_valid),
    .release_index    (retire_index),
    .queue_full       (queue_full),
    .table_active     (table_active)
  );

  issue_arbiter #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_arbiter (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[ARBITER]),
    .test_enable   (scan_en),
    .fresh_valid   (fresh_valid),
    .fresh_entry   (fresh_entry),
    .fresh_port    (lane_port),
    .fresh_addr    (lane_addr),
    .fresh_compare (lane_compare),
    .fresh_swap    (lane_swap),
    .fresh_hold    (fresh_hold),
    .pick_valid    (pick_valid),
    .pick_entry    (pick_entry),
    .pick_port     (pick_port),
    .pick_aged     (pick_aged),
    .pick_retried  (pick_retried),
    .retry_addr    (retry_addr),
    .retry_compare (retry_compare),
    .retry_swap    (retry_swap),
    .credit_ok     (credit_ok),
    .slot_ok       (slot_ok),
    .issue_now     (issue_now),
    .issue_entry   (issue_entry),
    .issue_port    (issue_port),
    .retry_now     (retry_now),
    .credit_wait   (credit_wait),
    .issue_pending (issue_pending),
    .issue_valid   (issue_valid),
    .issue_addr    (issue_addr),
    .issue_compare (issue_compare),
    .issue_swap    (issue_swap),
    .issue_id      (issue_id),
    .table_active  (table_active)
  );

  bank_channel u_bank (
    .clk              (core_clk),
    .rst_n            (unit_rst_n[BANK]),
    .test_enable      (scan_en),
    .issue_now        (issue_now),
    .issue_valid      (issue_valid),
    .issue_addr       (issue_addr),
    .issue_compare    (issue_compare),
    .issue_swap       (issue_swap),
    .issue_id         (issue_id),
    .credit_ok        (credit_ok),
    .bank_req_valid   (bank_req_valid),
    .bank_req_addr    (bank_req_addr),
    .bank_req_compare (bank_req_compare),
    .bank_req_swap    (bank_req_swap),
    .bank_req_id      (bank_req_id),
    .bank_credit      (bank_credit),
    .bank_rsp_valid   (bank_rsp_valid),
    .bank_rsp_id      (bank_rsp_id),
    .bank_rsp_data    (bank_rsp_data),
    .bank_rsp_nack    (bank_rsp_nack),
    .rsp_valid        (response_valid),
    .rsp_id           (response_id),
    .rsp_data         (response_data),
    .rsp_nack         (response_nack)
  );

  assign nack_valid = response_valid & response_nack;

  slice_egress u_egress (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[EGRESS]),
    .test_enable   (scan_en),
    .issue_now     (issue_now),
    .issue_port    (issue_port),
    .issue_pending (issue_pending),
    .slot_ok       (slot_ok),
    .retire_valid  (retire_valid),
    .nack_valid    (nack_valid),
    .response_port (response_port),
    .response_tag  (response_tag),
    .response_data (response_data),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .rsp_tag       (rsp_tag),
    .rsp_port      (rsp_port),
    .rsp_done      (rsp_done)
  );

  slice_stats u_stats (
    .clk              (core_clk),
    .rst_n            (unit_rst_n[STATS]),
    .test_enable      (scan_en),
    .accept_count     (accept_count),
    .issue_now        (issue_now),
    .nack_valid       (nack_valid),
    .rsp_done         (rsp_done),
    .retry_now        (retry_now),
    .credit_wait      (credit_wait),
    .table_full       (table_full),
    .queue_full       (queue_full),
    .stat_in_valid    (stat_in_valid),
    .stat_in_done     (stat_in_done),
    .stat_in_hops     (stat_in_hops),
    .stat_in_counter  (stat_in_counter),
    .stat_in_data     (stat_in_data),
    .stat_out_valid   (stat_out_valid),
    .stat_out_done    (stat_out_done),
    .stat_out_hops    (stat_out_hops),
    .stat_out_counter (stat_out_counter),
    .stat_out_data    (stat_out_data)
  );

endmodule
