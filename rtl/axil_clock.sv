module axil_clock (
  input  logic core_clk,
  input  logic axil_phase,
  input  logic scan_en,
  output logic axil_clk
);

  logic phase_q;

  // Neither reset reaches the phase register or the gate, so the AXI clock keeps running through a core reset.
  always_ff @(posedge core_clk) begin
    phase_q <= axil_phase;
  end

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (phase_q),
    .test_enable (scan_en),
    .gated_clk   (axil_clk)
  );

endmodule
