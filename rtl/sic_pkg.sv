// ============================================================================
// sic_pkg.sv  Block-wide constants
// ============================================================================

package sic_pkg;

  // Lanes per partition, chosen from the first synthesis of both values
  localparam int LANES = 1;

  // Cycles one partition spends on one RB at that lane count
  localparam int RB_CYCLES = 12 * 4 / LANES;

endpackage
