module slice_egress
  import cas_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 issue_now,
  input  logic [PORT_W-1:0]    issue_port,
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

  localparam int SLOT_W = $clog2(EGRESS_QUOTA);
  localparam int COUNT_W = $clog2(EGRESS_QUOTA + 1);

  logic [DATA_W-1:0]  slot_data [NUM_PORTS][EGRESS_QUOTA];
  logic [TAG_W-1:0]   slot_tag [NUM_PORTS][EGRESS_QUOTA];
  logic [SLOT_W-1:0]  write_slot [NUM_PORTS];
  logic [SLOT_W-1:0]  read_slot [NUM_PORTS];
  logic [COUNT_W-1:0] stored [NUM_PORTS];
  logic [COUNT_W-1:0] reserved [NUM_PORTS];

  logic                 handshake;
  logic [NUM_PORTS-1:0] pop;
  logic [NUM_PORTS-1:0] offered;
  logic [NUM_PORTS-1:0] write;
  logic [NUM_PORTS-1:0] release_slot;
  logic [NUM_PORTS-1:0] take;
  logic [NUM_PORTS-1:0] has_stay;
  logic [NUM_PORTS-1:0] has_pop;
  logic                 stay_found;
  logic [PORT_W-1:0]    stay_port;
  logic                 pop_found;
  logic [PORT_W-1:0]    pop_port;
  logic [EGRESS_QUOTA-1:0] select_stay [NUM_PORTS];
  logic [EGRESS_QUOTA-1:0] select_pop [NUM_PORTS];
  logic [DATA_W-1:0]    offer_data;
  logic [TAG_W-1:0]     offer_tag;
  logic                 any_stored;
  logic                 count_clk;
  logic                 offer_data_clk;
  logic                 offer_control_clk;

  // round-robin from the port after the current offer
  function automatic logic [PORT_W:0] next_port(input logic [NUM_PORTS-1:0] has, input logic [PORT_W-1:0] current);
    logic [PORT_W-1:0] candidate;
    next_port = {1'b0, current};
    for (int offset = NUM_PORTS; offset >= 1; offset--) begin
      candidate = current + PORT_W'(offset);
      if (has[candidate]) begin
        next_port = {1'b1, candidate};
      end
    end
  endfunction

  assign handshake = rsp_valid & rsp_ready[rsp_port];
  assign rsp_done = handshake;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    assign pop[port] = handshake & (rsp_port == PORT_W'(port));
    assign write[port] = retire_valid & (response_port == PORT_W'(port));
    assign release_slot[port] = nack_valid & (response_port == PORT_W'(port));
    assign take[port] = issue_now & (issue_port == PORT_W'(port));
    assign slot_ok[port] = reserved[port] < COUNT_W'(EGRESS_QUOTA);
    assign has_stay[port] = stored[port] != '0;
    assign offered[port] = rsp_valid & (rsp_port == PORT_W'(port));
    assign has_pop[port] = offered[port] ? (stored[port] > COUNT_W'(1)) : has_stay[port];

    // storage
    for (genvar slot = 0; slot < EGRESS_QUOTA; slot++) begin : g_slot
      logic              slot_clk;
      logic [DATA_W-1:0] data_q;
      logic [TAG_W-1:0]  tag_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write[port] & (write_slot[port] == SLOT_W'(slot))),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data_q <= response_data;
        tag_q <= response_tag;
      end

      assign slot_data[port][slot] = data_q;
      assign slot_tag[port][slot] = tag_q;

      assign select_stay[port][slot] = (stay_port == PORT_W'(port)) & (read_slot[port] == SLOT_W'(slot));
      assign select_pop[port][slot] = (pop_port == PORT_W'(port))
                                    & (read_slot[port] + SLOT_W'(offered[port]) == SLOT_W'(slot));
    end
  end

  // slot counts
  // a slot is reserved at issue and given back when the response leaves or the bank answers with a
  // nack, so a response from the bank always finds room.
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (~rst_n | issue_now | retire_valid | nack_valid | handshake),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (!rst_n) begin
        write_slot[port] <= '0;
        read_slot[port] <= '0;
        stored[port] <= '0;
        reserved[port] <= '0;
      end else begin
        write_slot[port] <= write_slot[port] + SLOT_W'(write[port]);
        read_slot[port] <= read_slot[port] + SLOT_W'(pop[port]);
        stored[port] <= stored[port] + COUNT_W'(write[port]) - COUNT_W'(pop[port]);
        reserved[port] <= reserved[port] + COUNT_W'(take[port]) - COUNT_W'(pop[port]) - COUNT_W'(release_slot[port]);
      end
    end
  end

  // next offer
  // the offer moves to another port in every cycle in which it is not taken, so a stalled cluster
  // port never holds the responses of the others. both choices are prepared and rsp_ready selects.
  assign {stay_found, stay_port} = next_port(has_stay, rsp_port);
  assign {pop_found, pop_port} = next_port(has_pop, rsp_port);

  always_comb begin
    offer_data = '0;
    offer_tag = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int slot = 0; slot < EGRESS_QUOTA; slot++) begin
        if (handshake ? select_pop[port][slot] : select_stay[port][slot]) begin
          offer_data = offer_data | slot_data[port][slot];
          offer_tag = offer_tag | slot_tag[port][slot];
        end
      end
    end
  end

  always_comb begin
    any_stored = 1'b0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      any_stored = any_stored | has_stay[port];
    end
  end

  // response register
  clock_gate u_offer_data_gate (
    .clk         (clk),
    .enable      (any_stored),
    .test_enable (test_enable),
    .gated_clk   (offer_data_clk)
  );

  always_ff @(posedge offer_data_clk) begin
    rsp_data <= offer_data;
    rsp_tag <= offer_tag;
  end

  clock_gate u_offer_control_gate (
    .clk         (clk),
    .enable      (~rst_n | any_stored | rsp_valid),
    .test_enable (test_enable),
    .gated_clk   (offer_control_clk)
  );

  always_ff @(posedge offer_control_clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_port <= '0;
    end else if (handshake) begin
      rsp_valid <= pop_found;
      rsp_port <= pop_port;
    end else begin
      rsp_valid <= stay_found;
      rsp_port <= stay_port;
    end
  end

endmodule
