// ============================================================================
// sic_reset_sync.sv  Reset pin synchronizer with scan bypass
// ============================================================================

module sic_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_sync
);

  // The pin is sampled as data, because every flop of the block resets
  // synchronously. In test mode the pin drives the reset directly so that
  // the tester controls it during scan.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  assign rst_n_sync = test_mode ? rst_n_pin : stage2;

endmodule
