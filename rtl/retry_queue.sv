module retry_queue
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
  output logic [QIDX_W-1:0] lane_index,

  input  logic              pick_valid,
  input  logic [QIDX_W-1:0] pick_index,
  output logic [ADDR_W-1:0] retry_addr,
  output logic [DATA_W-1:0] retry_compare,
  output logic [DATA_W-1:0] retry_swap,

  input  logic              link_write,
  input  logic [QIDX_W-1:0] link_write_index,
  input  logic [DATA_W-1:0] link_write_data,
  input  logic              link_read,
  input  logic [QIDX_W-1:0] link_read_index,
  output logic [DATA_W-1:0] link_read_data,

  input  logic              release_valid,
  input  logic [QIDX_W-1:0] release_index,
  output logic              queue_full,

  input  logic              table_active
);

  logic [QUEUE_DEPTH-1:0] free_map;
  logic                   spare_valid;
  logic                   spare_take;
  logic [QUEUE_DEPTH-1:0] spare_next;
  logic [QIDX_W-1:0]      spare_next_index;
  logic [QUEUE_DEPTH-1:0] release_vector;
  logic [DATA_W-1:0]      info_read_data;
  logic                   free_clk;
  logic                   queue_clk;

  // queue group gate
  // the free map and the macro gates take their clock from this one. the table's own group enable covers
  // every lane, pick, link access and release that reaches the queue, so only the spare refill is added.
  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (~rst_n | table_active | ~spare_valid),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  // free map and spare index
  // a free index is taken out of the map one cycle before a lane needs it, so the table cycle uses a
  // register. a released index returns to the map in the next cycle.
  always_comb begin
    logic seen;
    seen = 1'b0;
    spare_next_index = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      spare_next[index] = free_map[index] & ~seen;
      seen = seen | free_map[index];
      spare_next_index = spare_next_index | ({QIDX_W{spare_next[index]}} & QIDX_W'(index));
    end
  end

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_release
    assign release_vector[index] = release_valid & (release_index == QIDX_W'(index));
  end

  assign spare_take = lane_valid | ~spare_valid;
  assign queue_full = ~spare_valid & ~|free_map;

  clock_gate u_free_gate (
    .clk         (queue_clk),
    .enable      (~rst_n | spare_take | release_valid),
    .test_enable (test_enable),
    .gated_clk   (free_clk)
  );

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      free_map <= '1;
      spare_valid <= 1'b0;
    end else begin
      if (spare_take) begin
        free_map <= (free_map & ~spare_next) | release_vector;
        spare_valid <= |free_map;
      end else begin
        free_map <= free_map | release_vector;
      end
    end
  end

  always_ff @(posedge free_clk) begin
    if (spare_take) begin
      lane_index <= spare_next_index;
    end
  end

  // macro A: address, tag and port
  sram_128x64_2p u_info (
    .clk           (queue_clk),
    .test_enable   (test_enable),
    .read_enable   (pick_valid),
    .read_address  (pick_index),
    .read_data     (info_read_data),
    .write_enable  (lane_valid),
    .write_address (lane_index),
    .write_data    (DATA_W'({lane_port, lane_tag, lane_addr}))
  );

  assign retry_addr = info_read_data[ADDR_W-1:0];

  // macro B: compare value
  sram_128x64_2p u_compare (
    .clk           (queue_clk),
    .test_enable   (test_enable),
    .read_enable   (pick_valid),
    .read_address  (pick_index),
    .read_data     (retry_compare),
    .write_enable  (lane_valid),
    .write_address (lane_index),
    .write_data    (lane_compare)
  );

  // macro C: swap value
  sram_128x64_2p u_swap (
    .clk           (queue_clk),
    .test_enable   (test_enable),
    .read_enable   (pick_valid),
    .read_address  (pick_index),
    .read_data     (retry_swap),
    .write_enable  (lane_valid),
    .write_address (lane_index),
    .write_data    (lane_swap)
  );

  // macro D: link to the next lane of a chain
  sram_128x64_2p u_link (
    .clk           (queue_clk),
    .test_enable   (test_enable),
    .read_enable   (link_read),
    .read_address  (link_read_index),
    .read_data     (link_read_data),
    .write_enable  (link_write),
    .write_address (link_write_index),
    .write_data    (link_write_data)
  );

endmodule
