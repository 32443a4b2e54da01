module request_arbiter
  import cas_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic [NUM_PORTS-1:0] want,
  input  logic                 slice_ready0,
  input  logic                 slice_ready1,
  output logic                 first_valid,
  output logic [PORT_W-1:0]    first_port,
  output logic                 second_valid,
  output logic [PORT_W-1:0]    second_port,
  output logic [NUM_PORTS-1:0] grant
);

  logic [PORT_W-1:0] priority_port;
  logic              first_found;
  logic              second_found;
  logic [PORT_W-1:0] candidate;

  // first and second requester from the priority port on
  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_port = '0;
    second_port = '0;
    for (int offset = 0; offset < NUM_PORTS; offset++) begin
      candidate = priority_port + PORT_W'(offset);
      if (want[candidate] && !first_found) begin
        first_found = 1'b1;
        first_port = candidate;
      end else if (want[candidate] && !second_found) begin
        second_found = 1'b1;
        second_port = candidate;
      end
    end
  end

  // The earlier grant goes on req0, and req1 is used only together with req0.
  assign first_valid = first_found & slice_ready0;
  assign second_valid = second_found & slice_ready1 & first_valid;

  always_comb begin
    grant = '0;
    if (first_valid) begin
      grant[first_port] = 1'b1;
    end
    if (second_valid) begin
      grant[second_port] = 1'b1;
    end
  end

  // round-robin pointer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      priority_port <= '0;
    end else if (second_valid) begin
      priority_port <= second_port + 1'b1;
    end else if (first_valid) begin
      priority_port <= first_port + 1'b1;
    end
  end

endmodule
