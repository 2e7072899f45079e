// ============================================================================
// sic_loader.sv  Symbol buffer load with half-beat write queue
// ============================================================================

module sic_loader #(
  parameter int LANES = 2
) (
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

  localparam int          DEPTH = (LANES == 2) ? 8 : 6;
  localparam logic [7:0]  WORDS = 8'd240;

  // ==========================================================================
  // Write queue
  // ==========================================================================

  // Each half keeps its own slots, and each bank its own order of them, so
  // that the beats of an idle bank are written while a pass holds the other
  // bank's macros. Slots are freed out of order and allocated lowest first.

  logic [1:0]               push_bank;
  logic                     push;
  logic                     last_bank;
  logic [1:0][DEPTH-1:0]    busy;
  logic [1:0][2:0]          alloc;
  logic [1:0]               full;
  logic [1:0][1:0]          pending;
  logic [1:0][1:0]          eligible;
  logic [1:0]               select;
  logic [1:0][1:0][2:0]     head;
  logic [1:0][2:0]          chosen;

  assign push = ld_valid & ~flush;
  assign push_bank = {push & ld_bank, push & ~ld_bank};

  always_ff @(posedge clk) begin
    if (push)
      last_bank <= ld_bank;
  end

  for (genvar h = 0; h < 2; h++) begin : half
    logic [DEPTH-1:0]         slot_write;
    logic [DEPTH-1:0]         slot_clock;
    logic [DEPTH-1:0][7:0]    slot_addr;
    logic [DEPTH-1:0][95:0]   slot_data;
    logic [DEPTH-1:0]         slot_free;
    logic [1:0]               pop;

    // Lowest free slot
    always_comb begin
      alloc[h] = 3'd0;
      for (int i = DEPTH - 1; i >= 0; i--)
        if (!busy[h][i])
          alloc[h] = 3'(i);
    end

    assign full[h] = &busy[h];

    // Slot storage, one clock gate per slot
    for (genvar i = 0; i < DEPTH; i++) begin : slot
      logic [7:0]   addr;
      logic [95:0]  data;

      assign slot_write[i] = push & (alloc[h] == 3'(i));

      sic_clock_gate gate (
        .clk     (clk),
        .enable  (slot_write[i]),
        .test_en (test_en),
        .gclk    (slot_clock[i])
      );

      always_ff @(posedge slot_clock[i]) begin
        addr <= ld_addr;
        data <= ld_data[96 * h +: 96];
      end

      assign slot_addr[i] = addr;
      assign slot_data[i] = data;
    end

    // Slot order of each bank
    for (genvar b = 0; b < 2; b++) begin : bank
      logic [7:0][2:0]        order;
      logic [3:0]             order_write;
      logic [3:0]             order_read;
      logic [3:0]             read_next;

      assign pending[h][b] = order_write != order_read;
      assign eligible[h][b] = pending[h][b] & ~read_enable[2 * b + h] & ~flush;
      assign read_next = order_read + 4'(pop[b]);

      always_ff @(posedge clk) begin
        if (push_bank[b])
          order[order_write[2:0]] <= alloc[h];
      end

      // The head slot is kept in a register, so that the memory's write pins
      // see only the bank select ahead of the slot mux.
      always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
          order_write <= 4'd0;
          order_read <= 4'd0;
        end else begin
          if (push_bank[b])
            order_write <= order_write + 4'd1;
          order_read <= read_next;
        end
        if (push_bank[b] && (order_write == read_next))
          head[h][b] <= alloc[h];
        else
          head[h][b] <= order[read_next[2:0]];
      end
    end

    // With beats of both banks waiting, the older ones go first. They belong
    // to the bank that was not loaded last, since a bank is loaded again only
    // after every beat of its previous load is written.
    assign select[h] = (eligible[h][0] & eligible[h][1]) ? ~last_bank : eligible[h][1];

    for (genvar b = 0; b < 2; b++) begin : enable
      assign write_enable[2 * b + h] = eligible[h][b] & (select[h] == 1'(b));
      assign pop[b] = write_enable[2 * b + h];
    end

    assign chosen[h] = head[h][select[h]];
    assign write_addr[h] = slot_addr[chosen[h]];
    assign write_data[h] = slot_data[chosen[h]];

    always_comb begin
      for (int i = 0; i < DEPTH; i++)
        slot_free[i] = (write_enable[h] | write_enable[2 + h]) & (chosen[h] == 3'(i));
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush)
        busy[h] <= '0;
      else
        for (int i = 0; i < DEPTH; i++)
          busy[h][i] <= (busy[h][i] & ~slot_free[i]) | slot_write[i];
    end
  end

  assign idle = ~|pending;

  queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && (full[0] || full[1])));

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
