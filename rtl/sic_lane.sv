// ============================================================================
// sic_lane.sv  Per-port arithmetic of one lane
// ============================================================================

module sic_lane #(
  parameter int DEPTH              = 2,
  parameter int REGENERATION_STAGE = 12
) (
  input  logic                   clk,

  // Issue stage
  input  logic [47:0]            sample,
  input  logic [31:0]            leakage,

  // Combining stage
  input  logic [31:0]            weight,
  output logic [1:0][32:0]       combined_re,
  output logic [1:0][32:0]       combined_im,

  // Regeneration stage
  input  logic [31:0]            channel,
  input  logic [4:0]             level_re,
  input  logic [4:0]             level_im,
  input  logic [1:0]             qam,

  // Correlation stage
  input  logic                   restart,
  output logic [DEPTH-1:0][59:0] correlation
);

  // Delays of e1 and r from the stages that produce them
  localparam int E1_DELAY = REGENERATION_STAGE - 5;
  localparam int R_DELAY  = REGENERATION_STAGE + 2;

  // ==========================================================================
  // Leakage removal
  // ==========================================================================

  logic signed [11:0] y_re;
  logic signed [11:0] y_im;
  logic [11:0]        r_re;
  logic [11:0]        r_im;

  assign y_re = sample[11:0];
  assign y_im = sample[23:12];
  assign r_re = sample[35:24];
  assign r_im = sample[47:36];

  // y - rnd(c16 r, 14) is the top of 2^14 y + 2^13 - 1 - c16 r
  logic [1:0][29:0] removed_re;
  logic [1:0][29:0] removed_im;

  sic_cmul #(
    .A_WIDTH (12),
    .B_WIDTH (16),
    .WIDTH   (30),
    .NEGATE  (1'b1),
    .STAGES  (2)
  ) u_leakage (
    .clk       (clk),
    .a_re      (r_re),
    .a_im      (r_im),
    .b_re      (leakage[15:0]),
    .b_im      (leakage[31:16]),
    .addend_re ({16'(y_re), 14'h1fff}),
    .addend_im ({16'(y_im), 14'h1fff}),
    .result_re (removed_re),
    .result_im (removed_im)
  );

  logic [29:14] e1_sum_re;
  logic [29:14] e1_sum_im;

  sic_adder #(.WIDTH(30), .SPLIT(15), .DROP(14)) u_e1_re (
    .clk (clk),
    .a   (removed_re[0]),
    .b   (removed_re[1]),
    .sum (e1_sum_re)
  );

  sic_adder #(.WIDTH(30), .SPLIT(15), .DROP(14)) u_e1_im (
    .clk (clk),
    .a   (removed_im[0]),
    .b   (removed_im[1]),
    .sum (e1_sum_im)
  );

  logic [13:0] e1_re;
  logic [13:0] e1_im;

  always_ff @(posedge clk) begin
    e1_re <= saturate(e1_sum_re);
    e1_im <= saturate(e1_sum_im);
  end

  // ==========================================================================
  // Port combining product
  // ==========================================================================

  sic_cmul #(
    .A_WIDTH  (14),
    .B_WIDTH  (16),
    .WIDTH    (33),
    .CONSTANT (1'b1),
    .STAGES   (2)
  ) u_combining (
    .clk       (clk),
    .a_re      (e1_re),
    .a_im      (e1_im),
    .b_re      (weight[15:0]),
    .b_im      (weight[31:16]),
    .addend_re ('0),
    .addend_im ('0),
    .result_re (combined_re),
    .result_im (combined_im)
  );

  // ==========================================================================
  // Delay lines to the decision
  // ==========================================================================

  logic [E1_DELAY-1:0][27:0] e1_line;
  logic [R_DELAY-1:0][23:0]  r_line;

  always_ff @(posedge clk) begin
    e1_line <= {e1_line[E1_DELAY-2:0], e1_im, e1_re};
    r_line  <= {r_line[R_DELAY-2:0], r_im, r_re};
  end

  // ==========================================================================
  // Uplink regeneration and cleaned residual
  // ==========================================================================

  // With x = level 2^(11-m) and k = m + 3, e1 - rnd(h x, 14) is the top of
  // 2^k e1 + 2^(k-1) - 1 - h level, so the level is the multiplier and the
  // shift moves to the addend.
  logic [23:0] scaled_re;
  logic [23:0] scaled_im;

  assign scaled_re = scale(e1_line[E1_DELAY-1][13:0], qam);
  assign scaled_im = scale(e1_line[E1_DELAY-1][27:14], qam);

  logic [1:0][23:0] residual_re;
  logic [1:0][23:0] residual_im;

  sic_cmul #(
    .A_WIDTH (5),
    .B_WIDTH (16),
    .WIDTH   (24),
    .NEGATE  (1'b1),
    .STAGES  (1)
  ) u_regeneration (
    .clk       (clk),
    .a_re      (level_re),
    .a_im      (level_im),
    .b_re      (channel[15:0]),
    .b_im      (channel[31:16]),
    .addend_re (scaled_re),
    .addend_im (scaled_im),
    .result_re (residual_re),
    .result_im (residual_im)
  );

  logic [23:4] e2_sum_re;
  logic [23:4] e2_sum_im;

  sic_adder #(.WIDTH(24), .SPLIT(12), .DROP(4)) u_e2_re (
    .clk (clk),
    .a   (residual_re[0]),
    .b   (residual_re[1]),
    .sum (e2_sum_re)
  );

  sic_adder #(.WIDTH(24), .SPLIT(12), .DROP(4)) u_e2_im (
    .clk (clk),
    .a   (residual_im[0]),
    .b   (residual_im[1]),
    .sum (e2_sum_im)
  );

  logic [1:0][1:0] qam_line;

  always_ff @(posedge clk) begin
    qam_line <= {qam_line[0], qam};
  end

  logic [13:0] e2_re;
  logic [13:0] e2_im;

  always_ff @(posedge clk) begin
    e2_re <= saturate(unscale(e2_sum_re, qam_line[1]));
    e2_im <= saturate(unscale(e2_sum_im, qam_line[1]));
  end

  // ==========================================================================
  // Correlation
  // ==========================================================================

  logic [1:0][29:0] product_re;
  logic [1:0][29:0] product_im;

  sic_cmul #(
    .A_WIDTH   (12),
    .B_WIDTH   (14),
    .WIDTH     (30),
    .CONJUGATE (1'b1),
    .CONSTANT  (1'b1),
    .STAGES    (2)
  ) u_correlation (
    .clk       (clk),
    .a_re      (r_line[R_DELAY-1][11:0]),
    .a_im      (r_line[R_DELAY-1][23:12]),
    .b_re      (e2_re),
    .b_im      (e2_im),
    .addend_re ('0),
    .addend_im ('0),
    .result_re (product_re),
    .result_im (product_im)
  );

  // One accumulator per port of the lane, rotating so that the oldest entry
  // belongs to the port being added. The low 15 bits are added first and
  // the high bits one cycle later, so the high ring trails the low ring by
  // one entry, and the low ring keeps one extra entry for the readout.
  logic [DEPTH:0][14:0]   low_re;
  logic [DEPTH:0][14:0]   low_im;
  logic [DEPTH-1:0][14:0] high_re;
  logic [DEPTH-1:0][14:0] high_im;

  logic [16:0] low_sum_re;
  logic [16:0] low_sum_im;

  assign low_sum_re = 17'(restart ? 15'd0 : low_re[DEPTH-1])
                    + 17'(product_re[0][14:0])
                    + 17'(product_re[1][14:0]);
  assign low_sum_im = 17'(restart ? 15'd0 : low_im[DEPTH-1])
                    + 17'(product_im[0][14:0])
                    + 17'(product_im[1][14:0]);

  logic             restart_q;
  logic [1:0]       carry_re;
  logic [1:0]       carry_im;
  logic [1:0][14:0] upper_re;
  logic [1:0][14:0] upper_im;

  always_ff @(posedge clk) begin
    low_re    <= {low_re[DEPTH-1:0], low_sum_re[14:0]};
    low_im    <= {low_im[DEPTH-1:0], low_sum_im[14:0]};
    carry_re  <= low_sum_re[16:15];
    carry_im  <= low_sum_im[16:15];
    upper_re  <= {product_re[1][29:15], product_re[0][29:15]};
    upper_im  <= {product_im[1][29:15], product_im[0][29:15]};
    restart_q <= restart;
  end

  logic [14:0] high_sum_re;
  logic [14:0] high_sum_im;

  assign high_sum_re = (restart_q ? 15'd0 : high_re[DEPTH-1])
                     + upper_re[0]
                     + upper_re[1]
                     + 15'(carry_re);
  assign high_sum_im = (restart_q ? 15'd0 : high_im[DEPTH-1])
                     + upper_im[0]
                     + upper_im[1]
                     + 15'(carry_im);

  always_ff @(posedge clk) begin
    high_re <= {high_re[DEPTH-2:0], high_sum_re};
    high_im <= {high_im[DEPTH-2:0], high_sum_im};
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign correlation[entry] = {high_im[entry], low_im[entry+1], high_re[entry], low_re[entry+1]};
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [13:0] saturate(logic [15:0] value);
    if (value[15:13] == 3'b000 || value[15:13] == 3'b111) begin
      return value[13:0];
    end else if (value[15]) begin
      return 14'h2000;
    end else begin
      return 14'h1fff;
    end
  endfunction

  // 2^k e1 + 2^(k-1) - 1 with k = order + 4
  function automatic logic [23:0] scale(logic [13:0] value, logic [1:0] order);
    logic signed [13:0] value_signed;
    logic [23:0]        shifted;
    value_signed = value;
    shifted = 24'(value_signed) << (order + 4);
    return shifted | ((24'd1 << (order + 3)) - 24'd1);
  endfunction

  // Bits k to k + 15 of the sum, given from bit 4 up
  function automatic logic [15:0] unscale(logic [23:4] value, logic [1:0] order);
    logic [19:0] bits;
    bits = value;
    return bits[5'(order) +: 16];
  endfunction

endmodule
