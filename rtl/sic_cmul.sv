// ============================================================================
// sic_cmul.sv  Pipelined complex multiply-add in carry-save form
// ============================================================================

module sic_cmul #(
  parameter int A_WIDTH   = 12,
  parameter int B_WIDTH   = 16,
  parameter int WIDTH     = 30,
  parameter bit CONJUGATE = 1'b0,
  parameter bit NEGATE    = 1'b0,
  parameter bit CONSTANT  = 1'b0,
  parameter int STAGES    = 2
) (
  input  logic                  clk,
  input  logic [A_WIDTH-1:0]    a_re,
  input  logic [A_WIDTH-1:0]    a_im,
  input  logic [B_WIDTH-1:0]    b_re,
  input  logic [B_WIDTH-1:0]    b_im,
  input  logic [WIDTH-1:0]      addend_re,
  input  logic [WIDTH-1:0]      addend_im,
  output logic [1:0][WIDTH-1:0] result_re,
  output logic [1:0][WIDTH-1:0] result_im
);

  // The result is a * b + addend with a as the Booth-coded operand, where
  // CONJUGATE takes conj(a) and NEGATE subtracts the product. A CONSTANT
  // addend is merged into the correction vector instead of taking a row.

  localparam int DIGITS         = (A_WIDTH + 1) / 2;
  localparam int EXTENDED_WIDTH = 2 * DIGITS;

  // First digit of each stage, an odd row going to the first stage
  function automatic int first_digit(int stage);
    return (stage * DIGITS + STAGES - 1) / STAGES;
  endfunction

  // Sum of the row offsets of two products, cancelled by one constant
  function automatic logic [WIDTH-1:0] row_offset(int low, int rows);
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = low; digit < low + rows; digit++) begin
      total = total + (WIDTH'(1) << (B_WIDTH + 2 * digit));
    end
    return -(total << 1);
  endfunction

  // Sign-extended multiplier
  logic signed [A_WIDTH-1:0] a_re_signed;
  logic signed [A_WIDTH-1:0] a_im_signed;
  logic [EXTENDED_WIDTH-1:0] multiplier_re;
  logic [EXTENDED_WIDTH-1:0] multiplier_im;

  assign a_re_signed = a_re;
  assign a_im_signed = a_im;
  assign multiplier_re = EXTENDED_WIDTH'(a_re_signed);
  assign multiplier_im = EXTENDED_WIDTH'(a_im_signed);

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int LOW    = first_digit(stage);
    localparam int ROWS   = first_digit(stage + 1) - LOW;
    localparam int EXTRA  = (stage > 0) ? 2 : (CONSTANT ? 0 : 1);
    localparam int COUNT  = 2 * ROWS + 1 + EXTRA;
    localparam int TAIL   = 2 * (LOW + ROWS) - 2;
    localparam int BOTTOM = (LOW == 0) ? 0 : 2 * LOW - 1;
    localparam int SLICE  = 2 * ROWS + ((LOW == 0) ? 0 : 1);

    localparam logic [WIDTH-1:0] OFFSET = row_offset(LOW, ROWS);

    // Operands of this stage, from the inputs or from the stage before. The
    // multiplier bits include the overlap bit below the first digit.
    logic [SLICE-1:0]      slice_re;
    logic [SLICE-1:0]      slice_im;
    logic [B_WIDTH-1:0]    multiplicand_re;
    logic [B_WIDTH-1:0]    multiplicand_im;

    if (stage == 0) begin : g_input
      assign slice_re        = multiplier_re[SLICE-1:0];
      assign slice_im        = multiplier_im[SLICE-1:0];
      assign multiplicand_re = b_re;
      assign multiplicand_im = b_im;
    end else begin : g_kept
      assign slice_re        = g_stage[stage-1].g_forward.kept_re[SLICE-1:0];
      assign slice_im        = g_stage[stage-1].g_forward.kept_im[SLICE-1:0];
      assign multiplicand_re = g_stage[stage-1].g_forward.multiplicand_re_q;
      assign multiplicand_im = g_stage[stage-1].g_forward.multiplicand_im_q;
    end

    // Partial products
    logic [ROWS-1:0][WIDTH-1:0] partial_re_re;
    logic [ROWS-1:0][WIDTH-1:0] partial_im_im;
    logic [ROWS-1:0][WIDTH-1:0] partial_re_im;
    logic [ROWS-1:0][WIDTH-1:0] partial_im_re;
    logic                       tail_re_re;
    logic                       tail_im_im;
    logic                       tail_re_im;
    logic                       tail_im_re;

    sic_booth #(.SLICE(SLICE), .LOW(LOW), .ROWS(ROWS), .B_WIDTH(B_WIDTH), .WIDTH(WIDTH)) u_booth_re_re (
      .multiplier   (slice_re),
      .multiplicand (multiplicand_re),
      .negate       (NEGATE),
      .partial      (partial_re_re),
      .tail         (tail_re_re)
    );

    sic_booth #(.SLICE(SLICE), .LOW(LOW), .ROWS(ROWS), .B_WIDTH(B_WIDTH), .WIDTH(WIDTH)) u_booth_im_im (
      .multiplier   (slice_im),
      .multiplicand (multiplicand_im),
      .negate       (!(CONJUGATE ^ NEGATE)),
      .partial      (partial_im_im),
      .tail         (tail_im_im)
    );

    sic_booth #(.SLICE(SLICE), .LOW(LOW), .ROWS(ROWS), .B_WIDTH(B_WIDTH), .WIDTH(WIDTH)) u_booth_re_im (
      .multiplier   (slice_re),
      .multiplicand (multiplicand_im),
      .negate       (NEGATE),
      .partial      (partial_re_im),
      .tail         (tail_re_im)
    );

    sic_booth #(.SLICE(SLICE), .LOW(LOW), .ROWS(ROWS), .B_WIDTH(B_WIDTH), .WIDTH(WIDTH)) u_booth_im_re (
      .multiplier   (slice_im),
      .multiplicand (multiplicand_re),
      .negate       (CONJUGATE ^ NEGATE),
      .partial      (partial_im_re),
      .tail         (tail_im_re)
    );

    // Offset and the +1 of the two top rows. Every bit depends on the two
    // tails and constants only, so this sum costs about one gate a bit.
    logic [WIDTH-1:0] correction_re;
    logic [WIDTH-1:0] correction_im;

    if (stage == 0 && CONSTANT) begin : g_constant
      assign correction_re = OFFSET + addend_re + (WIDTH'(tail_re_re) << TAIL) + (WIDTH'(tail_im_im) << TAIL);
      assign correction_im = OFFSET + addend_im + (WIDTH'(tail_re_im) << TAIL) + (WIDTH'(tail_im_re) << TAIL);
    end else begin : g_tails
      assign correction_re = OFFSET + (WIDTH'(tail_re_re) << TAIL) + (WIDTH'(tail_im_im) << TAIL);
      assign correction_im = OFFSET + (WIDTH'(tail_re_im) << TAIL) + (WIDTH'(tail_im_re) << TAIL);
    end

    // Compression, with the sum of the stage before or the addend
    logic [COUNT-1:0][WIDTH-1:0] operand_re;
    logic [COUNT-1:0][WIDTH-1:0] operand_im;
    logic [1:0][WIDTH-1:0]       reduced_re;
    logic [1:0][WIDTH-1:0]       reduced_im;

    if (stage > 0) begin : g_carry_in
      assign operand_re = {g_stage[stage-1].sum_re, correction_re, partial_im_im, partial_re_re};
      assign operand_im = {g_stage[stage-1].sum_im, correction_im, partial_im_re, partial_re_im};
    end else if (!CONSTANT) begin : g_addend
      assign operand_re = {addend_re, correction_re, partial_im_im, partial_re_re};
      assign operand_im = {addend_im, correction_im, partial_im_re, partial_re_im};
    end else begin : g_first
      assign operand_re = {correction_re, partial_im_im, partial_re_re};
      assign operand_im = {correction_im, partial_im_re, partial_re_im};
    end

    sic_csa_tree #(.COUNT(COUNT), .WIDTH(WIDTH), .OUTPUTS(2)) u_tree_re (
      .operand (operand_re),
      .result  (reduced_re)
    );

    sic_csa_tree #(.COUNT(COUNT), .WIDTH(WIDTH), .OUTPUTS(2)) u_tree_im (
      .operand (operand_im),
      .result  (reduced_im)
    );

    // Stage register, with the operands that later stages still need
    logic [1:0][WIDTH-1:0] sum_re;
    logic [1:0][WIDTH-1:0] sum_im;

    always_ff @(posedge clk) begin
      sum_re <= reduced_re;
      sum_im <= reduced_im;
    end

    if (stage < STAGES - 1) begin : g_forward
      localparam int NEXT_BOTTOM = 2 * first_digit(stage + 1) - 1;
      localparam int KEPT        = EXTENDED_WIDTH - NEXT_BOTTOM;

      logic [KEPT-1:0]    kept_re;
      logic [KEPT-1:0]    kept_im;
      logic [B_WIDTH-1:0] multiplicand_re_q;
      logic [B_WIDTH-1:0] multiplicand_im_q;

      if (stage == 0) begin : g_from_input
        always_ff @(posedge clk) begin
          kept_re <= multiplier_re[EXTENDED_WIDTH-1:NEXT_BOTTOM];
          kept_im <= multiplier_im[EXTENDED_WIDTH-1:NEXT_BOTTOM];
        end
      end else begin : g_from_kept
        always_ff @(posedge clk) begin
          kept_re <= g_stage[stage-1].g_forward.kept_re[EXTENDED_WIDTH-1-BOTTOM:NEXT_BOTTOM-BOTTOM];
          kept_im <= g_stage[stage-1].g_forward.kept_im[EXTENDED_WIDTH-1-BOTTOM:NEXT_BOTTOM-BOTTOM];
        end
      end

      always_ff @(posedge clk) begin
        multiplicand_re_q <= multiplicand_re;
        multiplicand_im_q <= multiplicand_im;
      end
    end
  end

  assign result_re = g_stage[STAGES-1].sum_re;
  assign result_im = g_stage[STAGES-1].sum_im;

endmodule
