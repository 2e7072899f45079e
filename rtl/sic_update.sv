// ============================================================================
// sic_update.sv  Serial leakage update of one RB
// ============================================================================

module sic_update #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [7:0][29:0] correlation,
  input  logic [159:0]     leakage,
  input  logic [7:0]       step,
  input  logic [TAG_W-1:0] tag,
  output logic             upd_valid,
  output logic [TAG_W-1:0] upd_tag,
  output logic [159:0]     upd_c
);

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  // Element e is port e/2, I part when e is even. An element enters the
  // multiplier at count 1 to 8 and reaches the result three cycles later.
  logic [3:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else if (start) begin
      count <= 4'd1;
    end else if (count != 4'd0) begin
      count <= (count == 4'd10) ? 4'd0 : count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= (count == 4'd10);
    end
  end

  // Operands, loaded in one cycle and read out one element a cycle
  logic [7:0][29:0] queue;
  logic [7:0][19:0] current;
  logic [7:0]       factor;

  always_ff @(posedge clk) begin
    if (start) begin
      queue   <= correlation;
      current <= leakage;
      factor  <= step;
      upd_tag <= tag;
    end else begin
      queue   <= {30'd0, queue[7:1]};
      current <= {20'd0, current[7:1]};
    end
  end

  // ==========================================================================
  // Multiply-add, c + rnd(step * acc, 12) as the top of 2^12 c + 2^11 + step * acc
  // ==========================================================================

  logic [4:0][38:0] partial;
  logic             tail;

  sic_booth #(
    .SLICE   (10),
    .LOW     (0),
    .ROWS    (5),
    .B_WIDTH (30),
    .WIDTH   (39)
  ) u_booth (
    .multiplier   ({2'b00, factor}),
    .multiplicand (queue[0]),
    .negate       (1'b0),
    .partial      (partial),
    .tail         (tail)
  );

  // Row offsets of the Booth rows, see sic_booth
  localparam logic [38:0] OFFSET = -(39'h1 << 30) - (39'h1 << 32) - (39'h1 << 34)
                                   - (39'h1 << 36) - (39'h1 << 38);

  logic [6:0][38:0] operand;
  logic [1:0][38:0] reduced;
  logic [1:0][38:0] reduced_q;

  assign operand = {{{7{current[0][19]}}, current[0], 1'b1, 11'd0},
                    OFFSET + (39'(tail) << 8),
                    partial};

  sic_csa_tree #(.COUNT(7), .WIDTH(39), .OUTPUTS(2)) u_tree (
    .operand (operand),
    .result  (reduced)
  );

  always_ff @(posedge clk) begin
    reduced_q <= reduced;
  end

  // ==========================================================================
  // Saturation and result shift
  // ==========================================================================

  logic [38:12] total;
  logic [19:0]  updated;

  sic_adder #(.WIDTH(39), .SPLIT(20), .DROP(12)) u_adder (
    .clk (clk),
    .a   (reduced_q[0]),
    .b   (reduced_q[1]),
    .sum (total)
  );

  always_comb begin
    if (total[38:31] == 8'h00 || total[38:31] == 8'hff) begin
      updated = total[31:12];
    end else if (total[38]) begin
      updated = 20'h80000;
    end else begin
      updated = 20'h7ffff;
    end
  end

  always_ff @(posedge clk) begin
    upd_c <= {updated, upd_c[159:20]};
  end

endmodule
