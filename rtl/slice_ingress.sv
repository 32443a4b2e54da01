module slice_ingress
  import cas_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              req0_valid,
  output logic              req0_ready,
  input  logic [ADDR_W-1:0] req0_addr,
  input  logic [DATA_W-1:0] req0_compare,
  input  logic [DATA_W-1:0] req0_swap,
  input  logic [TAG_W-1:0]  req0_tag,
  input  logic [PORT_W-1:0] req0_port,

  input  logic              req1_valid,
  output logic              req1_ready,
  input  logic [ADDR_W-1:0] req1_addr,
  input  logic [DATA_W-1:0] req1_compare,
  input  logic [DATA_W-1:0] req1_swap,
  input  logic [TAG_W-1:0]  req1_tag,
  input  logic [PORT_W-1:0] req1_port,

  output logic              head_valid,
  output logic [ADDR_W-1:0] head_addr,
  output logic [DATA_W-1:0] head_compare,
  output logic [DATA_W-1:0] head_swap,
  output logic [TAG_W-1:0]  head_tag,
  output logic [PORT_W-1:0] head_port,

  input  logic              lane_stall,
  input  logic              room_sure,
  input  logic              index_freed,
  output logic [1:0]        accept_count
);

  localparam int SLOT_W = $clog2(INGRESS_DEPTH);
  localparam int COUNT_W = $clog2(INGRESS_DEPTH + 1);
  localparam int INDEX_ROOM_W = $clog2(QUEUE_DEPTH + 1);

  logic [ADDR_W-1:0] slot_addr [INGRESS_DEPTH];
  logic [DATA_W-1:0] slot_compare [INGRESS_DEPTH];
  logic [DATA_W-1:0] slot_swap [INGRESS_DEPTH];
  logic [TAG_W-1:0]  slot_tag [INGRESS_DEPTH];
  logic [PORT_W-1:0] slot_port [INGRESS_DEPTH];

  logic [SLOT_W-1:0]       write_slot;
  logic [SLOT_W-1:0]       read_slot;
  logic [COUNT_W-1:0]      count;
  logic [INDEX_ROOM_W-1:0] index_room;

  logic                    accept0;
  logic                    accept1;
  logic                    pop;
  logic [SLOT_W-1:0]       second_slot;
  logic [COUNT_W-1:0]      count_next;
  logic                    pop_next;
  logic [INDEX_ROOM_W-1:0] index_room_next;
  logic                    ready0_next;
  logic                    ready1_next;
  logic                    control_enable;
  logic                    control_clk;
  logic                    started;
  logic                    index_returned;
  logic                    return_clk;

  assign accept0 = req0_valid & req0_ready;
  assign accept1 = req1_valid & req1_ready;
  assign accept_count = {1'b0, accept0} + {1'b0, accept1};
  assign pop = (count != '0) & ~lane_stall;
  assign second_slot = write_slot + SLOT_W'(accept0);

  // queue slots
  for (genvar slot = 0; slot < INGRESS_DEPTH; slot++) begin : g_slot
    logic              write_first;
    logic              write_second;
    logic              slot_clk;
    logic [ADDR_W-1:0] addr_q;
    logic [DATA_W-1:0] compare_q;
    logic [DATA_W-1:0] swap_q;
    logic [TAG_W-1:0]  tag_q;
    logic [PORT_W-1:0] port_q;

    assign write_first = accept0 & (write_slot == SLOT_W'(slot));
    assign write_second = accept1 & (second_slot == SLOT_W'(slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (write_second) begin
        addr_q <= req1_addr;
        compare_q <= req1_compare;
        swap_q <= req1_swap;
        tag_q <= req1_tag;
        port_q <= req1_port;
      end else begin
        addr_q <= req0_addr;
        compare_q <= req0_compare;
        swap_q <= req0_swap;
        tag_q <= req0_tag;
        port_q <= req0_port;
      end
    end

    assign slot_addr[slot] = addr_q;
    assign slot_compare[slot] = compare_q;
    assign slot_swap[slot] = swap_q;
    assign slot_tag[slot] = tag_q;
    assign slot_port[slot] = port_q;
  end

  // the table takes the head lane unless the lane ahead of it waits for an entry
  assign head_valid = pop;
  assign head_addr = slot_addr[read_slot];
  assign head_compare = slot_compare[read_slot];
  assign head_swap = slot_swap[read_slot];
  assign head_tag = slot_tag[read_slot];
  assign head_port = slot_port[read_slot];

  // room counts
  // every accepted lane holds one queue index from acceptance on. table entries are not counted here,
  // because a lane without an entry waits at the table. the queue head is counted as leaving at the next
  // edge only when the table is sure to have an entry then. returned indexes are counted one cycle late,
  // which keeps the response decode off the ready path.
  assign count_next = count + COUNT_W'(accept0) + COUNT_W'(accept1) - COUNT_W'(pop);
  assign pop_next = room_sure & (count_next != '0);
  assign index_room_next = index_room - INDEX_ROOM_W'(accept0) - INDEX_ROOM_W'(accept1)
                         + INDEX_ROOM_W'(index_returned);

  assign ready0_next = rst_n
                     & ((count_next < COUNT_W'(INGRESS_DEPTH)) | pop_next)
                     & (index_room_next >= INDEX_ROOM_W'(1));
  assign ready1_next = rst_n
                     & ((count_next < COUNT_W'(INGRESS_DEPTH - 1)) | (pop_next & (count_next < COUNT_W'(INGRESS_DEPTH))))
                     & (index_room_next >= INDEX_ROOM_W'(2));

  // the readies follow room_sure while the queue holds a lane, so the group is clocked in every such cycle
  assign control_enable = ~rst_n | ~started | accept0 | accept1 | (count != '0) | index_returned;

  // returned indexes
  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (~rst_n | index_freed | index_returned),
    .test_enable (test_enable),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (!rst_n) begin
      index_returned <= 1'b0;
    end else begin
      index_returned <= index_freed;
    end
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
      index_room <= INDEX_ROOM_W'(QUEUE_DEPTH);
      req0_ready <= 1'b0;
      req1_ready <= 1'b0;
      started <= 1'b0;
    end else begin
      write_slot <= write_slot + SLOT_W'(accept0) + SLOT_W'(accept1);
      read_slot <= read_slot + SLOT_W'(pop);
      count <= count_next;
      index_room <= index_room_next;
      req0_ready <= ready0_next;
      req1_ready <= ready1_next;
      started <= 1'b1;
    end
  end

endmodule
