// ============================================================================
// sic_booth.sv  Radix-4 Booth partial products of one product
// ============================================================================

module sic_booth #(
  parameter int SLICE   = 6,
  parameter int LOW     = 0,
  parameter int ROWS    = 3,
  parameter int B_WIDTH = 16,
  parameter int WIDTH   = 30
) (
  input  logic [SLICE-1:0]           multiplier,
  input  logic [B_WIDTH-1:0]         multiplicand,
  input  logic                       negate,
  output logic [ROWS-1:0][WIDTH-1:0] partial,
  output logic                       tail
);

  localparam int ROW_WIDTH = B_WIDTH + 1;

  // Recoding window, with a zero below the first digit of the product
  logic [2*ROWS:0]  window;
  logic [B_WIDTH:0] extended;

  if (LOW == 0) begin : g_bottom
    assign window = {multiplier, 1'b0};
  end else begin : g_upper
    assign window = multiplier;
  end

  assign extended = {multiplicand[B_WIDTH-1], multiplicand};

  logic [ROWS-1:0] negative;

  for (genvar row_index = 0; row_index < ROWS; row_index++) begin : g_row
    localparam int SHIFT = 2 * (LOW + row_index);

    logic                 one;
    logic                 two;
    logic [ROW_WIDTH-1:0] row;
    logic [WIDTH-1:0]     placed;

    // Digit recoding
    assign one = window[2*row_index+1] ^ window[2*row_index];
    assign two = (window[2*row_index+2] & ~window[2*row_index+1] & ~window[2*row_index])
               | (~window[2*row_index+2] & window[2*row_index+1] & window[2*row_index]);
    assign negative[row_index] = window[2*row_index+2] ^ negate;

    // Row select, one's complement when negative
    assign row = ((extended & {ROW_WIDTH{one}}) | ({extended[B_WIDTH-1:0], 1'b0} & {ROW_WIDTH{two}}))
               ^ {ROW_WIDTH{negative[row_index]}};

    // Row at its weight with its sign bit inverted, which adds 2^(ROW_WIDTH-1)
    // to the row, so the caller adds one constant instead of sign extension.
    assign placed = WIDTH'({~row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]}) << SHIFT;

    // The +1 of the row below sits in a free low bit of this row
    if (row_index == 0) begin : g_first
      assign partial[row_index] = placed;
    end else begin : g_next
      assign partial[row_index] = placed | (WIDTH'(negative[row_index-1]) << (SHIFT - 2));
    end
  end

  assign tail = negative[ROWS-1];

endmodule
