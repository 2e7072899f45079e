// ============================================================================
// sic_bist_collar.sv  MBIST pattern generation and read compare
// ============================================================================

module sic_bist_collar #(
  parameter int WIDTH = 128
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_read,
  input  logic [7:0]        bist_addr,
  input  logic [15:0]       bist_pattern,
  input  logic              bist_invert,
  input  logic              bist_clear,
  input  logic [WIDTH-1:0]  read_data,
  output logic [WIDTH-1:0]  write_data,
  output logic              bist_fail,
  output logic [7:0]        bist_fail_addr
);

  localparam int REPEAT = WIDTH / 16;

  logic              read_issued;
  logic              read_returned;
  logic [15:0]       issued_pattern;
  logic              issued_invert;
  logic [7:0]        issued_addr;
  logic [15:0]       check_pattern;
  logic              check_invert;
  logic [7:0]        check_addr;
  logic [WIDTH-1:0]  captured;
  logic [WIDTH-1:0]  expected;
  logic              mismatch;

  // Write word
  assign write_data = {REPEAT{bist_pattern}} ^ {WIDTH{bist_invert}};

  // Read tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued <= bist_read;
      read_returned <= read_issued;
    end
  end

  // Expected word, kept as pattern and inversion
  always_ff @(posedge clk) begin
    if (bist_read) begin
      issued_pattern <= bist_pattern;
      issued_invert <= bist_invert;
      issued_addr <= bist_addr;
    end
    if (read_issued) begin
      check_pattern <= issued_pattern;
      check_invert <= issued_invert;
      check_addr <= issued_addr;
    end
  end

  // The macro output is copied every cycle without an enable, so the copy
  // adds one flop load to the read path and no mux. Only a copy taken the
  // cycle after a test read is compared.
  always_ff @(posedge clk) begin
    captured <= read_data;
  end

  assign expected = {REPEAT{check_pattern}} ^ {WIDTH{check_invert}};
  assign mismatch = read_returned & (captured != expected);

  // Sticky fail and first failing address. They are kept through a core
  // reset and cleared when the next run starts, so that they stay valid for
  // as long as the TAP can still show DONE.
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
      bist_fail_addr <= 8'd0;
    end else if (mismatch && !bist_fail) begin
      bist_fail <= 1'b1;
      bist_fail_addr <= check_addr;
    end
  end

endmodule
