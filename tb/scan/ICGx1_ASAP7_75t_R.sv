// ============================================================================
// ICGx1_ASAP7_75t_R.sv  Latch-based model of the ASAP7 clock gate
// ============================================================================

// The kit's liberty describes this cell by a state table, which the liberty
// reader does not turn into logic, so the netlist simulation uses this model.
// Other drives and thresholds are copies of it under their own names.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!CLK)
      enable = ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule
