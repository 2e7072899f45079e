// ============================================================================
// scan_part_tb.sv  Scan shift bench of the sic_part netlist
// ============================================================================

`timescale 1ns/1ps

module scan_part_tb #(
  parameter int DEPTH = 4096
);

  localparam int CHAINS = 4;

  logic              clk   = 1'b0;
  logic              rst_n = 1'b0;
  logic              start = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Shift clock, 10 ns
  always #5 clk = ~clk;

  // Reset, then shift
  initial begin
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    start = 1'b1;
  end

  // Functional inputs idle
  sic_part dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ld_valid       (1'b0),
    .ld_bank        (1'b0),
    .ld_addr        (8'd0),
    .ld_data        (192'd0),
    .ld_start       (1'b0),
    .ld_close       (1'b0),
    .cw_valid       (1'b0),
    .cw_bank        (1'b0),
    .cw_addr        (7'd0),
    .cw_data        (64'd0),
    .cw_credit      (),
    .seq_valid      (1'b0),
    .seq_bank       (1'b0),
    .seq_first      (1'b0),
    .seq_last       (1'b0),
    .seq_out_en     (1'b0),
    .seq_clear      (1'b0),
    .seq_wh_bank    (1'b0),
    .seq_num_rb     (5'd0),
    .seq_qam        (2'd0),
    .seq_step       (8'd0),
    .seq_flush      (1'b0),
    .seq_credit     (),
    .seq_done       (),
    .seq_idle       (),
    .eq_valid       (),
    .eq_data        (),
    .eq_credit      (2'd0),
    .bist_mode      (1'b0),
    .bist_write     (1'b0),
    .bist_read      (1'b0),
    .bist_addr      (8'd0),
    .bist_pattern   (16'd0),
    .bist_invert    (1'b0),
    .bist_clear     (1'b0),
    .bist_fail      (),
    .bist_fail_addr (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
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
