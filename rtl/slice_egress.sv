module slice_egress
  import cas_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 issue_now,
  input  logic [PORT_W-1:0]    issue_port,
  input  logic                 issue_pending,
  output logic [NUM_PORTS-1:0] slot_ok,

  input  logic                 retire_valid,
  input  logic                 nack_valid,
  input  logic [PORT_W-1:0]    response_port,
  input  logic [TAG_W-1:0]     response_tag,
  input  logic [DATA_W-1:0]    response_data,

  output logic                 rsp_valid,
  input  logic [NUM_PORTS-1:0] rsp_ready,
  output logic [DATA_W-1:0]    rsp_data,
  output logic [TAG_W-1:0]     rsp_tag,
  output logic [PORT_W-1:0]    rsp_port,
  output logic                 rsp_done
);

  localparam int SLOT_W = $clog2(EGRESS_SLOTS);
  localparam int TOTAL_W = $clog2(EGRESS_SLOTS + 1);
  localparam int LIMIT_W = $clog2(EGRESS_PORT_LIMIT + 1);

  // stored responses
  logic [EGRESS_SLOTS-1:0] slot_valid;
  logic [PORT_W-1:0]       slot_port [EGRESS_SLOTS];
  logic [DATA_W-1:0]       slot_data [EGRESS_SLOTS];
  logic [TAG_W-1:0]        slot_tag [EGRESS_SLOTS];
  logic [EGRESS_SLOTS-1:0] write_slot;

  // reservations
  logic [LIMIT_W-1:0]   reserved [NUM_PORTS];
  logic [TOTAL_W-1:0]   reserved_total;
  logic [NUM_PORTS-1:0] take;
  logic [NUM_PORTS-1:0] handed;
  logic [NUM_PORTS-1:0] nacked;

  // offer and registered handshake
  logic [EGRESS_SLOTS-1:0] offer_slot;
  logic [NUM_PORTS-1:0]    offer_port;
  logic                    taken;
  logic [EGRESS_SLOTS-1:0] taken_slot;
  logic [PORT_W-1:0]       taken_port;
  logic [SLOT_W-1:0]       last_slot [NUM_PORTS];

  // next offer
  logic [EGRESS_SLOTS-1:0] gone;
  logic [EGRESS_SLOTS-1:0] candidate;
  logic [EGRESS_SLOTS-1:0] port_candidate [NUM_PORTS];
  logic [NUM_PORTS-1:0]    has;
  logic                    next_found;
  logic [PORT_W-1:0]       next_port;
  logic [EGRESS_SLOTS-1:0] chosen;
  logic [EGRESS_SLOTS-1:0] upper;
  logic [EGRESS_SLOTS-1:0] later;
  logic [EGRESS_SLOTS-1:0] next_slot;
  logic [SLOT_W-1:0]       next_index;
  logic [DATA_W-1:0]       next_data;
  logic [TAG_W-1:0]        next_tag;

  logic egress_active;
  logic egress_clk;
  logic slot_state_clk;
  logic count_clk;
  logic handshake_clk;
  logic offer_data_clk;
  logic offer_control_clk;

  function automatic logic [EGRESS_SLOTS-1:0] lowest_one(input logic [EGRESS_SLOTS-1:0] value);
    logic seen;
    seen = 1'b0;
    for (int position = 0; position < EGRESS_SLOTS; position++) begin
      lowest_one[position] = value[position] & ~seen;
      seen = seen | value[position];
    end
  endfunction

  // round-robin from the port after the current offer
  function automatic logic [PORT_W:0] rotate_port(input logic [NUM_PORTS-1:0] request, input logic [PORT_W-1:0] current);
    logic [PORT_W-1:0] port;
    rotate_port = {1'b0, current};
    for (int offset = NUM_PORTS; offset >= 1; offset--) begin
      port = current + PORT_W'(offset);
      if (request[port]) begin
        rotate_port = {1'b1, port};
      end
    end
  endfunction

  // egress group gate
  // the gates below take their clock from this one, but for the handshake. its enable covers theirs from
  // registers: an issue needs a lane held in the arbiter, a store or a nack a bank response, and an offer a
  // stored response.
  assign egress_active = ~rst_n | issue_pending | retire_valid | nack_valid | taken | rsp_valid | (|slot_valid);

  clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (egress_active),
    .test_enable (test_enable),
    .gated_clk   (egress_clk)
  );

  // storage
  // a response takes the lowest free slot. there is always one, because the issue reserved it.
  assign write_slot = lowest_one(~slot_valid);

  for (genvar slot = 0; slot < EGRESS_SLOTS; slot++) begin : g_slot
    logic              slot_clk;
    logic [DATA_W-1:0] data_q;
    logic [TAG_W-1:0]  tag_q;
    logic [PORT_W-1:0] port_q;

    clock_gate u_gate (
      .clk         (egress_clk),
      .enable      (retire_valid & write_slot[slot]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= response_data;
      tag_q <= response_tag;
      port_q <= response_port;
    end

    assign slot_data[slot] = data_q;
    assign slot_tag[slot] = tag_q;
    assign slot_port[slot] = port_q;
  end

  clock_gate u_slot_state_gate (
    .clk         (egress_clk),
    .enable      (~rst_n | retire_valid | taken),
    .test_enable (test_enable),
    .gated_clk   (slot_state_clk)
  );

  always_ff @(posedge slot_state_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~gone) | ({EGRESS_SLOTS{retire_valid}} & write_slot);
    end
  end

  // reservations
  // a slot is reserved at issue and given back when its response has left or the bank answered with a
  // nack. a port holds at most EGRESS_PORT_LIMIT of the pool, so a stalled port leaves the rest to the others.
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    assign take[port] = issue_now & (issue_port == PORT_W'(port));
    assign handed[port] = taken & (taken_port == PORT_W'(port));
    assign nacked[port] = nack_valid & (response_port == PORT_W'(port));
    assign slot_ok[port] = (reserved[port] < LIMIT_W'(EGRESS_PORT_LIMIT))
                         & (reserved_total < TOTAL_W'(EGRESS_SLOTS));
  end

  clock_gate u_count_gate (
    .clk         (egress_clk),
    .enable      (~rst_n | issue_now | taken | nack_valid),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      reserved_total <= '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        reserved[port] <= '0;
      end
    end else begin
      reserved_total <= reserved_total + TOTAL_W'(issue_now) - TOTAL_W'(taken) - TOTAL_W'(nack_valid);
      for (int port = 0; port < NUM_PORTS; port++) begin
        reserved[port] <= reserved[port] + LIMIT_W'(take[port]) - LIMIT_W'(handed[port]) - LIMIT_W'(nacked[port]);
      end
    end
  end

  // handshake
  // rsp_ready only sets this register. the slot it took is removed one edge later, and the offer made
  // meanwhile never repeats the slot on offer.
  // this gate stays on the core clock. the rsp_ready paths have little room either way, and a second
  // gate in the clock path of their register widens the derated clock window at both ends.
  clock_gate u_handshake_gate (
    .clk         (clk),
    .enable      (~rst_n | rsp_valid | taken),
    .test_enable (test_enable),
    .gated_clk   (handshake_clk)
  );

  always_ff @(posedge handshake_clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= |(rsp_ready & offer_port);
    end
  end

  always_ff @(posedge handshake_clk) begin
    taken_slot <= offer_slot;
    taken_port <= rsp_port;
  end

  assign rsp_done = taken;

  // next offer
  // ports take turns from the one after the current offer, and within a port the slots take turns from
  // the one after the port's last offer. a response that is not taken is offered again later.
  assign gone = {EGRESS_SLOTS{taken}} & taken_slot;
  assign candidate = slot_valid & ~gone & ~offer_slot;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_pick
    for (genvar slot = 0; slot < EGRESS_SLOTS; slot++) begin : g_slot
      assign port_candidate[port][slot] = candidate[slot] & (slot_port[slot] == PORT_W'(port));
    end

    assign has[port] = |port_candidate[port];
  end

  assign {next_found, next_port} = rotate_port(has, rsp_port);
  assign chosen = port_candidate[next_port];
  assign upper = ({EGRESS_SLOTS{1'b1}} << last_slot[next_port]) << 1;
  assign later = chosen & upper;
  assign next_slot = (|later) ? lowest_one(later) : lowest_one(chosen);

  always_comb begin
    next_index = '0;
    next_data = '0;
    next_tag = '0;
    for (int slot = 0; slot < EGRESS_SLOTS; slot++) begin
      next_index = next_index | ({SLOT_W{next_slot[slot]}} & SLOT_W'(slot));
      next_data = next_data | ({DATA_W{next_slot[slot]}} & slot_data[slot]);
      next_tag = next_tag | ({TAG_W{next_slot[slot]}} & slot_tag[slot]);
    end
  end

  // offer register
  clock_gate u_offer_data_gate (
    .clk         (egress_clk),
    .enable      (next_found),
    .test_enable (test_enable),
    .gated_clk   (offer_data_clk)
  );

  always_ff @(posedge offer_data_clk) begin
    rsp_data <= next_data;
    rsp_tag <= next_tag;
  end

  clock_gate u_offer_control_gate (
    .clk         (egress_clk),
    .enable      (~rst_n | next_found | rsp_valid),
    .test_enable (test_enable),
    .gated_clk   (offer_control_clk)
  );

  always_ff @(posedge offer_control_clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_port <= '0;
      offer_slot <= '0;
      offer_port <= '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        last_slot[port] <= '0;
      end
    end else begin
      rsp_valid <= next_found;
      rsp_port <= next_port;
      offer_slot <= next_slot;
      offer_port <= NUM_PORTS'(next_found) << next_port;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (next_found && next_port == PORT_W'(port)) begin
          last_slot[port] <= next_index;
        end
      end
    end
  end

endmodule
