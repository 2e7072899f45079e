// ============================================================================
// sic_bound_checks.sv  Bound checks of every clock gate wrapper
// ============================================================================

module sic_bound_checks (
  input  logic core_clk,
  input  logic gclk
);

  // --------------------------------------------------------------------------
  // Gated clock edges
  // --------------------------------------------------------------------------

  // The gate's latch is open while clk is low, so a gated pulse starts and
  // ends with the high phase of the core clock. The assertions are immediate
  // on purpose: they read core_clk after its edge in the same time step,
  // whereas a concurrent assertion would sample it before the edge and fail
  // on every correct pulse under zero-delay scheduling.
  always @(posedge gclk) begin
    rise_in_high_phase: assert (core_clk)
      else $error("%m: gated clock rose while clk was low");
  end

  always @(negedge gclk) begin
    fall_with_clk: assert (!core_clk)
      else $error("%m: gated clock fell while clk was high");
  end

endmodule

// The core clock is taken from the block's own pin, not from the wrapper's
// clk port, so that a wrong clock at the wrapper is seen as well.
bind sic_clock_gate sic_bound_checks u_bound_checks (
  .core_clk (muntjac_sic.clk),
  .gclk     (gclk)
);
