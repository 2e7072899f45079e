// ============================================================================
// sic_sram_256x128.sv  Symbol buffer macro with its MBIST collar
// ============================================================================

module sic_sram_256x128 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rd_en,
  input  logic [7:0]    rd_addr,
  output logic [127:0]  rd_data,
  input  logic          wr_en,
  input  logic [7:0]    wr_addr,
  input  logic [127:0]  wr_data,
  input  logic          bist_mode,
  input  logic          bist_write,
  input  logic          bist_read,
  input  logic [7:0]    bist_addr,
  input  logic [15:0]   bist_pattern,
  input  logic          bist_invert,
  input  logic          bist_clear,
  output logic          bist_fail,
  output logic [7:0]    bist_fail_addr
);

  logic          test_read;
  logic          test_write;
  logic [127:0]  test_data;
  logic          macro_enable;
  logic          macro_write;
  logic [7:0]    macro_addr;
  logic [127:0]  macro_data;

  assign test_read = bist_mode & bist_read;
  assign test_write = bist_mode & bist_write;

  // Macro port select
  assign macro_enable = bist_mode ? (test_read | test_write) : (rd_en | wr_en);
  assign macro_write = bist_mode ? test_write : wr_en;
  assign macro_addr = bist_mode ? bist_addr : (wr_en ? wr_addr : rd_addr);
  assign macro_data = bist_mode ? test_data : wr_data;

  fakeram_256x128 macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_addr),
    .wd_in   (macro_data),
    .rd_out  (rd_data)
  );

  sic_bist_collar #(
    .WIDTH (128)
  ) collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_read      (test_read),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_invert    (bist_invert),
    .bist_clear     (bist_clear),
    .read_data      (rd_data),
    .write_data     (test_data),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // One access a cycle
  single_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(rd_en && wr_en));
  test_owns_macro: assert property (@(posedge clk) disable iff (!rst_n)
    !(bist_mode && (rd_en || wr_en)));

endmodule
