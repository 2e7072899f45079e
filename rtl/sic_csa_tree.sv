// ============================================================================
// sic_csa_tree.sv  Carry-save reduction of operand vectors
// ============================================================================

module sic_csa_tree #(
  parameter int COUNT   = 8,
  parameter int WIDTH   = 32,
  parameter int OUTPUTS = 2
) (
  input  logic [COUNT-1:0][WIDTH-1:0]   operand,
  output logic [OUTPUTS-1:0][WIDTH-1:0] result
);

  // One level of 3:2 compressors, then the next level as a new tree
  localparam int GROUPS = COUNT / 3;
  localparam int NEXT   = COUNT - GROUPS;

  if (COUNT <= OUTPUTS) begin : g_done
    for (genvar index = 0; index < OUTPUTS; index++) begin : g_output
      if (index < COUNT) begin : g_used
        assign result[index] = operand[index];
      end else begin : g_zero
        assign result[index] = '0;
      end
    end
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] reduced;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] carry;

      assign a = operand[3*group];
      assign b = operand[3*group+1];
      assign c = operand[3*group+2];
      assign carry = (a[WIDTH-2:0] & b[WIDTH-2:0])
                   | (a[WIDTH-2:0] & c[WIDTH-2:0])
                   | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign reduced[2*group]   = a ^ b ^ c;
      assign reduced[2*group+1] = {carry, 1'b0};
    end

    for (genvar index = 3 * GROUPS; index < COUNT; index++) begin : g_pass
      assign reduced[index - GROUPS] = operand[index];
    end

    sic_csa_tree #(.COUNT(NEXT), .WIDTH(WIDTH), .OUTPUTS(OUTPUTS)) u_next (
      .operand (reduced),
      .result  (result)
    );
  end

endmodule
