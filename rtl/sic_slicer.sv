// ============================================================================
// sic_slicer.sv  Output saturation and QAM decision
// ============================================================================

module sic_slicer (
  input  logic [18:0] rounded_re,
  input  logic [18:0] rounded_im,
  input  logic [1:0]  qam,
  output logic [15:0] z_re,
  output logic [15:0] z_im,
  output logic [4:0]  level_re,
  output logic [4:0]  level_im
);

  assign z_re = saturate(rounded_re);
  assign z_im = saturate(rounded_im);
  assign level_re = decide(z_re, qam);
  assign level_im = decide(z_im, qam);

  function automatic logic [15:0] saturate(logic [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
      return value[15:0];
    end else if (value[18]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  // Level 2a + 1 of one axis, with a = z >>> (12 - m) clamped to m bits
  function automatic logic [4:0] decide(logic [15:0] z, logic [1:0] order);
    logic signed [15:0] value;
    logic signed [15:0] index;
    logic signed [15:0] limit;
    value = z;
    index = value >>> (4'd11 - 4'(order));
    limit = 16'sd1 <<< order;
    if (index > limit - 16'sd1) begin
      index = limit - 16'sd1;
    end else if (index < -limit) begin
      index = -limit;
    end
    return {index[3:0], 1'b1};
  endfunction

endmodule
