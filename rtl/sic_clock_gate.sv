// ============================================================================
// sic_clock_gate.sv  Integrated clock gate wrapper
// ============================================================================

module sic_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R gate (
    .GCLK (gclk),
    .ENA  (enable),
    .SE   (test_en),
    .CLK  (clk)
  );

endmodule
