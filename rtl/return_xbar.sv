module return_xbar
  import cas_pkg::*;
#(
  parameter int unsigned PORT = 0
) (
  input  logic                              core_clk,
  input  logic                              pin_rst_n,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [NUM_SLICES-1:0]             slice_valid,
  input  logic [NUM_SLICES-1:0][PORT_W-1:0] slice_port,
  input  logic [NUM_SLICES-1:0][DATA_W-1:0] slice_data,
  input  logic [NUM_SLICES-1:0][TAG_W-1:0]  slice_tag,
  output logic [NUM_SLICES-1:0]             grant,

  output logic                              rsp_valid,
  input  logic                              rsp_ready,
  output logic [DATA_W-1:0]                 rsp_data,
  output logic [TAG_W-1:0]                  rsp_tag
);

  localparam int SLICE_W = $clog2(NUM_SLICES);
  localparam int ORDER_W = 2 * NUM_SLICES;
  localparam int LEVELS = $clog2(ORDER_W);
  localparam int RSP_W = DATA_W + TAG_W;
  localparam int DEPTH = 4;
  localparam int INDEX_W = $clog2(DEPTH);

  logic [NUM_SLICES-1:0]         request;
  logic [NUM_SLICES-1:0]         upper;
  logic [ORDER_W-1:0]            ordered;
  logic [ORDER_W-1:0]            seen_one [LEVELS+1];
  logic [ORDER_W-1:0]            seen_two [LEVELS+1];
  logic [ORDER_W-1:0]            first_order;
  logic [ORDER_W-1:0]            second_order;
  logic [NUM_SLICES-1:0]         first;
  logic [NUM_SLICES-1:0]         second;
  logic [SLICE_W-1:0]            first_slice;
  logic [SLICE_W-1:0]            second_slice;
  logic                          first_found;
  logic                          second_found;
  logic [NUM_SLICES-1:0]         last_taken;
  logic                          room_one;
  logic                          room_two;
  logic                          take_first;
  logic                          take_second;
  logic [RSP_W-1:0]              first_rsp;
  logic [RSP_W-1:0]              second_rsp;

  logic                          out_valid;
  logic                          out_free;
  logic                          from_queue;
  logic                          bypass;
  logic                          out_load;
  logic                          out_next;
  logic                          out_space;
  logic                          out_clk;

  logic [DEPTH-1:0][RSP_W-1:0]   queue;
  logic [INDEX_W-1:0]            read_index;
  logic [INDEX_W-1:0]            write_index;
  logic [INDEX_W-1:0]            write_after;
  logic [INDEX_W:0]              count;
  logic [INDEX_W:0]              count_next;
  logic                          write_one;
  logic                          write_two;
  logic [RSP_W-1:0]              write_one_rsp;
  logic [INDEX_W+1:0]            space_next;

  // up to two slices a cycle that hold a response for this port, round-robin
  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      request[slice] = slice_valid[slice] && (slice_port[slice] == PORT_W'(PORT));
    end
  end

  // the slices from the priority pointer up come first, then the ones below it, each slice once
  assign ordered = {request & ~upper, request & upper};

  // requests strictly below each position: at least one, at least two (parallel prefix)
  assign seen_one[0] = {ordered[ORDER_W-2:0], 1'b0};
  assign seen_two[0] = '0;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar position = 0; position < ORDER_W; position++) begin : g_position
      if (position < SPAN) begin : g_keep
        assign seen_one[level+1][position] = seen_one[level][position];
        assign seen_two[level+1][position] = seen_two[level][position];
      end else begin : g_merge
        assign seen_one[level+1][position] = seen_one[level][position] | seen_one[level][position-SPAN];
        assign seen_two[level+1][position] = seen_two[level][position] | seen_two[level][position-SPAN]
                                           | (seen_one[level][position] & seen_one[level][position-SPAN]);
      end
    end
  end

  assign first_order = ordered & ~seen_one[LEVELS];
  assign second_order = ordered & seen_one[LEVELS] & ~seen_two[LEVELS];
  assign first = first_order[NUM_SLICES-1:0] | first_order[ORDER_W-1:NUM_SLICES];
  assign second = second_order[NUM_SLICES-1:0] | second_order[ORDER_W-1:NUM_SLICES];
  assign first_found = |request;
  assign second_found = |second_order;

  // Room is registered so that the port's ready input never reaches the slices in the same cycle.
  assign take_first = first_found & room_one;
  assign take_second = second_found & room_two & take_first;
  assign grant = ({NUM_SLICES{take_first}} & first) | ({NUM_SLICES{take_second}} & second);

  // responses selected by slice number, off the grant path
  always_comb begin
    first_slice = '0;
    second_slice = '0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      first_slice = first_slice | ({SLICE_W{first[slice]}} & SLICE_W'(slice));
      second_slice = second_slice | ({SLICE_W{second[slice]}} & SLICE_W'(slice));
    end
  end

  assign first_rsp = {slice_tag[first_slice], slice_data[first_slice]};
  assign second_rsp = {slice_tag[second_slice], slice_data[second_slice]};

  // the pointer moves to the slice after the last one taken, kept as a mask of the slices at or above it
  assign last_taken = take_second ? second : first;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      upper <= '1;
    end else if (take_first) begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        upper[slice] <= |(last_taken & ((NUM_SLICES'(1) << slice) - NUM_SLICES'(1)));
      end
    end
  end

  // output register, loaded from the queue or straight from the first grant
  assign out_free = ~out_valid | rsp_ready;
  assign from_queue = out_free & (count != '0);
  assign bypass = out_free & (count == '0) & take_first;
  assign out_load = from_queue | bypass;
  assign out_next = (out_valid & ~rsp_ready) | out_load;

  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (out_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {rsp_tag, rsp_data} <= from_queue ? queue[read_index] : first_rsp;
  end

  assign rsp_valid = out_valid;

  // queue behind the output register, in arrival order
  assign write_one = bypass ? take_second : take_first;
  assign write_two = take_second & ~bypass;
  assign write_one_rsp = bypass ? second_rsp : first_rsp;
  assign write_after = write_index + 1'b1;
  assign count_next = count + (INDEX_W + 1)'(write_one) + (INDEX_W + 1)'(write_two) - (INDEX_W + 1)'(from_queue);

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             slot_load;
    logic             slot_clk;
    logic [RSP_W-1:0] entry;

    assign slot_load = (write_one && (write_index == INDEX_W'(slot))) || (write_two && (write_after == INDEX_W'(slot)));

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (slot_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= (write_index == INDEX_W'(slot)) ? write_one_rsp : second_rsp;
    end

    assign queue[slot] = entry;
  end

  // Room assumes no drain in the next cycle, so two takes always fit. The free output register is a
  // one-bit signal of its own, since a cast would widen out_next before inverting it.
  assign out_space = ~out_next;
  assign space_next = (INDEX_W + 2)'(DEPTH) - (INDEX_W + 2)'(count_next) + (INDEX_W + 2)'(out_space);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      count <= '0;
      read_index <= '0;
      write_index <= '0;
      room_one <= 1'b0;
      room_two <= 1'b0;
    end else begin
      out_valid <= pin_rst_n & out_next;
      count <= count_next;
      read_index <= read_index + INDEX_W'(from_queue);
      write_index <= write_index + INDEX_W'(write_one) + INDEX_W'(write_two);
      room_one <= space_next >= 1;
      room_two <= space_next >= 2;
    end
  end

endmodule
