// ============================================================================
// scan_top_tb.sv  Scan shift bench of the muntjac_sic netlist
// ============================================================================

`timescale 1ns/1ps

module scan_top_tb #(
  parameter int DEPTH = 4096
);

  localparam int CHAINS = 16;

  logic              clk      = 1'b0;
  logic              ring_clk = 1'b0;
  logic              rst_n    = 1'b0;
  logic              start    = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Shift clocks, 10 ns and in phase
  always #5 begin
    clk      = ~clk;
    ring_clk = ~ring_clk;
  end

  // Reset, then shift
  initial begin
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    start = 1'b1;
  end

  // Functional inputs idle, TAP held in Test-Logic-Reset
  muntjac_sic dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (1'b0),
    .smp_ready   (),
    .smp_data    (192'd0),
    .smp_last    (1'b0),
    .smp_slot    (1'b0),
    .coef_valid  (1'b0),
    .coef_ready  (),
    .coef_data   (64'd0),
    .coef_addr   (9'd0),
    .coef_last   (1'b0),
    .out_valid   (),
    .out_ready   (1'b0),
    .out_data    (),
    .out_last    (),
    .ring_clk    (ring_clk),
    .ring_rst_n  (rst_n),
    .ring_din    (1'b0),
    .ring_dout   (),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .tap_tck     (1'b0),
    .tap_tms     (1'b1),
    .tap_tdi     (1'b0),
    .tap_tdo     (),
    .tap_trst_n  (1'b0),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_checker #(
    .CHAINS (CHAINS),
    .DEPTH  (DEPTH)
  ) compare (
    .clk      (clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
