// =============================================================================
// uoc_clock_gate.sv : integrated clock gate with scan enable
// =============================================================================

module uoc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // ICGx4 rather than x1: one gate drives a whole 57-bit tag entry.
  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
