// ============================================================================
// sic_adder.sv  Carry-save to binary adder over two cycles
// ============================================================================

module sic_adder #(
  parameter int WIDTH = 30,
  parameter int SPLIT = 15,
  parameter int DROP  = 0
) (
  input  logic                clk,
  input  logic [WIDTH-1:0]    a,
  input  logic [WIDTH-1:0]    b,
  output logic [WIDTH-1:DROP] sum
);

  // Low part in the first cycle, high part with its carry in the second.
  // Bits below DROP only feed the carry and are not kept.
  logic [SPLIT:0]       low;
  logic [SPLIT-1:DROP]  low_q;
  logic                 carry_q;
  logic [WIDTH-1:SPLIT] a_high_q;
  logic [WIDTH-1:SPLIT] b_high_q;

  assign low = {1'b0, a[SPLIT-1:0]} + {1'b0, b[SPLIT-1:0]};

  always_ff @(posedge clk) begin
    low_q    <= low[SPLIT-1:DROP];
    carry_q  <= low[SPLIT];
    a_high_q <= a[WIDTH-1:SPLIT];
    b_high_q <= b[WIDTH-1:SPLIT];
  end

  assign sum = {a_high_q + b_high_q + (WIDTH - SPLIT)'(carry_q), low_q};

endmodule
