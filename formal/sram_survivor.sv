// Proof that the register file wrapper with the write or the read enable pin of its macro tied to 1 (top
// mutant 14 of the sign-off draw with seed 2, in u_slice7's retry queue, and slice mutant 9 of the draw
// with seed 3) gives the same read data as the wrapper as written, from any common start state and for
// every input sequence. u_written is the RTL; u_mutant is a copy of it in which the macro's wen_in or ren_in
// is tied to 1. The macro's write and read clocks pass the wrapper's write and read gates, whose enables are
// the same write_enable and read_enable, so the pin adds nothing in functional operation, with the test
// enable at 0 as the sign-off mutant run holds it (in scan mode the gates are open and the pin would
// decide). The register file is read as its behavioural model.
module sram_survivor (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] written_data;
  logic [63:0] mutant_data;

  sram_128x64_2p u_written (
    .clk, .test_enable (1'b0), .read_enable, .read_address, .read_data (written_data), .write_enable, .write_address,
    .write_data
  );

  sram_128x64_2p_mutant u_mutant (
    .clk, .test_enable (1'b0), .read_enable, .read_address, .read_data (mutant_data), .write_enable, .write_address,
    .write_data
  );

  // the two copies start from one arbitrary state, which the proof script gives them
  always_comb begin
    outputs_equal: assert (written_data == mutant_data);
  end

endmodule
