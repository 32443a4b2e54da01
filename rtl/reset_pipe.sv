module reset_pipe (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic axil_clk,
  input  logic axil_rst_n,
  output logic core_pin_rst_n,
  output logic slice_rst_n,
  output logic band_rst_n,
  output logic core_in_reset,
  output logic axil_band_rst_n
);

  logic [1:0] slice_stage;
  logic [1:0] band_stage;
  logic       axil_pin_rst_n;

  // core reset: pin register, two stages to the slices, two more for the band's own logic
  always_ff @(posedge core_clk) begin
    core_pin_rst_n <= core_rst_n;
    slice_stage <= {slice_stage[0], core_pin_rst_n};
    band_stage <= {band_stage[0], slice_stage[1]};
  end

  assign slice_rst_n = slice_stage[1];
  assign band_rst_n = band_stage[1];

  // Status is set from the edge that first samples the pin low until the band logic leaves reset.
  always_ff @(posedge core_clk) begin
    core_in_reset <= ~core_rst_n | ~band_stage[0];
  end

  // AXI reset, sampled at AXI clock edges
  always_ff @(posedge axil_clk) begin
    axil_pin_rst_n <= axil_rst_n;
    axil_band_rst_n <= axil_pin_rst_n;
  end

endmodule
