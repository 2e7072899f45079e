// ============================================================================
// fakeram_256x128.sv  Simulation model of the 256x128 platform SRAM
// ============================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import sic_fault_pkg::*;

  logic [127:0] mem [0:255];
  logic [127:0] word;
  string         path;
  int            part;

  initial begin
    path = $sformatf("%m");
    part = buffer_part(path);
  end

  // Access
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in}) !== 1'bx) begin
      word = mem[addr_in];
      if (stuck_enable && stuck_address == int'(addr_in) && stuck_selects(path)) begin
        word[stuck_bit] = stuck_value;
        stuck_note(path);
      end
      rd_out <= word;
      if (we_in)
        mem[addr_in] <= wd_in;
      else if (part >= 0)
        buffer_reads[part]++;
    end else if (ce_in !== 1'b0) begin
      // An unknown enable, write or address can hit any word, so a four-state
      // run sees the whole array and the read port go unknown.
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int index = 0; index < 256; index++)
          mem[index] <= 'x;
      end
    end
  end

endmodule
