// ============================================================================
// sic_loader.sv  Symbol buffer load with half-beat write queue
// ============================================================================

module sic_loader (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              flush,

  // Load port after the edge register
  input  logic              ld_valid,
  input  logic              ld_bank,
  input  logic [7:0]        ld_addr,
  input  logic [191:0]      ld_data,
  input  logic              ld_start,
  input  logic              ld_close,

  // Pass reads, macro m = 2 x bank + half
  input  logic [3:0]        read_enable,

  // Symbol buffer writes, one port per half
  output logic [3:0]        write_enable,
  output logic [1:0][7:0]   write_addr,
  output logic [1:0][95:0]  write_data,

  // Load state per bank
  output logic [1:0][7:0]   ready_count,
  output logic [1:0][7:0]   limit,
  output logic              idle
);

  localparam int          DEPTH = 8;
  localparam logic [7:0]  WORDS = 8'd240;

  // ==========================================================================
  // Write queue
  // ==========================================================================

  // A beat is pushed once and drained by two read pointers, one per half.
  // Its slot is reused only after both halves are written.

  logic [DEPTH-1:0]         entry_write;
  logic [DEPTH-1:0]         entry_clock;
  logic [DEPTH-1:0]         entry_bank;
  logic [DEPTH-1:0][7:0]    entry_addr;
  logic [DEPTH-1:0][95:0]   entry_low;
  logic [DEPTH-1:0][95:0]   entry_high;

  logic [3:0]               write_pointer;
  logic [1:0][3:0]          read_pointer;
  logic [1:0][3:0]          count;
  logic [3:0]               occupancy;
  logic                     push;
  logic [1:0]               pop;
  logic [1:0]               head_valid;
  logic [1:0]               head_bank;

  assign push = ld_valid & ~flush;
  assign occupancy = (count[0] > count[1]) ? count[0] : count[1];

  // Entry storage, one clock gate per slot
  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic         bank;
    logic [7:0]   addr;
    logic [95:0]  low;
    logic [95:0]  high;

    assign entry_write[i] = push & (write_pointer[2:0] == 3'(i));

    sic_clock_gate gate (
      .clk     (clk),
      .enable  (entry_write[i]),
      .test_en (test_en),
      .gclk    (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      bank <= ld_bank;
      addr <= ld_addr;
      low <= ld_data[95:0];
      high <= ld_data[191:96];
    end

    assign entry_bank[i] = bank;
    assign entry_addr[i] = addr;
    assign entry_low[i] = low;
    assign entry_high[i] = high;
  end

  // Head of each half
  for (genvar h = 0; h < 2; h++) begin : half
    logic [2:0] index;

    assign index = read_pointer[h][2:0];
    assign count[h] = write_pointer - read_pointer[h];
    assign head_valid[h] = count[h] != 4'd0;
    assign head_bank[h] = entry_bank[index];
    assign write_addr[h] = entry_addr[index];
    assign write_data[h] = (h == 0) ? entry_low[index] : entry_high[index];

    // A half is written only in a cycle in which no pass reads its macro.
    for (genvar b = 0; b < 2; b++) begin : bank
      assign write_enable[2 * b + h] = head_valid[h] & (head_bank[h] == 1'(b)) & ~read_enable[2 * b + h] & ~flush;
    end

    assign pop[h] = write_enable[h] | write_enable[2 + h];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= 4'd0;
      read_pointer <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      for (int h = 0; h < 2; h++)
        if (pop[h])
          read_pointer[h] <= read_pointer[h] + 4'd1;
    end
  end

  assign idle = occupancy == 4'd0;

  queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && occupancy == 4'(DEPTH)));

  // ==========================================================================
  // Load pointer and limit per bank
  // ==========================================================================

  logic [1:0]               closed;
  logic [1:0]               starting;
  logic [1:0]               closing;
  logic [1:0][7:0]          received;
  logic [1:0][7:0]          received_next;
  logic [7:0]               written [2][2];
  logic [1:0][7:0]          pointer;

  // A start clears the bank. A close fixes its limit after this cycle's beat.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      starting[b] = ld_start & (ld_bank == b[0]);
      closing[b] = ld_close & (ld_bank == b[0]);
      received_next[b] = (starting[b] ? 8'd0 : received[b]) + 8'(push & (ld_bank == b[0]));
      pointer[b] = (written[b][0] < written[b][1]) ? written[b][0] : written[b][1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 2'b00;
      received <= '0;
      for (int b = 0; b < 2; b++)
        for (int h = 0; h < 2; h++)
          written[b][h] <= 8'd0;
      limit <= {WORDS, WORDS};
      ready_count <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        received[b] <= received_next[b];

        if (starting[b]) begin
          closed[b] <= closing[b];
          limit[b] <= closing[b] ? received_next[b] : WORDS;
        end else if (closing[b]) begin
          closed[b] <= 1'b1;
          limit[b] <= received_next[b];
        end

        for (int h = 0; h < 2; h++) begin
          if (starting[b])
            written[b][h] <= 8'd0;
          else if (write_enable[2 * b + h])
            written[b][h] <= written[b][h] + 8'd1;
        end

        // A closed bank with every delivered beat written is fully ready.
        if (closed[b] && (pointer[b] == limit[b]))
          ready_count[b] <= WORDS;
        else
          ready_count[b] <= pointer[b];
      end
    end
  end

endmodule
