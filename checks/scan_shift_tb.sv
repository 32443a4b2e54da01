`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PATTERN = 64;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  localparam int EDGES = longest() + PATTERN;

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  bit                pattern [CHAINS][EDGES + 2];
  int                compared [CHAINS];
  int                wrong [CHAINS];
  int                failures = 0;

  `SCAN_DUT dut (
    .core_clk (core_clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // shift clock, 100 MHz
  always #5 core_clk = ~core_clk;

  // The bit taken at edge e reaches scan_out at edge e + LENGTH - 1, inverted once for each QN flop and
  // inverter on the way.
  initial begin
    foreach (pattern[chain, edge_index]) begin
      pattern[chain][edge_index] = 1'($urandom);
    end
    for (int edge_index = 0; edge_index <= EDGES; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = edge_index - LENGTH[chain] + 1;
        if (edge_index > 0 && source >= 1 && source <= PATTERN) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][source] ^ INVERT[chain])) begin
            wrong[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_index + 1];
      end
      @(negedge core_clk);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, LENGTH[chain], compared[chain], wrong[chain]);
      if (wrong[chain] != 0 || compared[chain] != PATTERN) failures++;
    end
    if (failures != 0) begin
      $error("scan shift: %0d of %0d chains do not shift", failures, CHAINS);
    end else begin
      $display("scan shift: %0d chains pass", CHAINS);
    end
    $finish;
  end

endmodule
