// Integrated clock gate cell as a black box, for the mutant proofs only. The proof script replaces every
// flip-flop behind it by one on the root clock that holds while the gate's enables are low.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule
