// ============================================================================
// sic_coef_ctrl.sv  Coefficient memory schedule and zero flags
// ============================================================================

module sic_coef_ctrl (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               flush,

  // Staging words after the edge register
  input  logic               cw_valid,
  input  logic               cw_bank,
  input  logic [6:0]         cw_addr,
  input  logic [63:0]        cw_data,
  output logic               cw_written,

  // Prefetch of the next RB
  input  logic               prefetch_start,
  input  logic [4:0]         prefetch_rb,
  input  logic               prefetch_wh_bank,
  input  logic               prefetch_release,
  output logic               prefetch_empty,
  output logic               prefetch_full,
  output logic [4*32-1:0]    coef_w,
  output logic [4*32-1:0]    coef_h,
  output logic [4*40-1:0]    coef_c,

  // Leakage clear at the start of a pass
  input  logic               leak_clear,

  // Updates from the datapath
  input  logic               update_valid,
  input  logic [4:0]         update_rb,
  input  logic [4*40-1:0]    update_c,
  output logic               update_written,
  output logic [4:0]         update_written_rb,

  // Coefficient memory
  output logic               mem_rd_en,
  output logic [7:0]         mem_rd_addr,
  input  logic [63:0]        mem_rd_data,
  output logic               mem_wr_en,
  output logic [7:0]         mem_wr_addr,
  output logic [63:0]        mem_wr_data,

  output logic               idle
);

  // RB word groups start at multiples of four and are kept as their upper six bits.
  localparam logic [5:0] WH_BANK1_BASE = 6'd20;
  localparam logic [5:0] C_BASE        = 6'd40;
  localparam logic [7:0] WH_BANK1_WORD = 8'd80;
  localparam int         STAGING_DEPTH = 4;

  logic  grant_update;
  logic  grant_prefetch;
  logic  grant_staging;

  // ==========================================================================
  // Update write-back
  // ==========================================================================

  logic                 writeback_valid;
  logic [1:0]           writeback_word;
  logic [4:0]           writeback_rb;
  logic [5:0]           writeback_base;
  logic [3:0][39:0]     writeback_c;
  logic                 writeback_clock;
  logic                 writeback_last;
  logic                 update_load;

  assign update_load = update_valid & ~flush;
  assign writeback_last = grant_update & (writeback_word == 2'd3);

  sic_clock_gate writeback_gate (
    .clk     (clk),
    .enable  (update_load),
    .test_en (test_en),
    .gclk    (writeback_clock)
  );

  always_ff @(posedge writeback_clock) begin
    writeback_rb <= update_rb;
    writeback_base <= 6'(update_rb) + C_BASE;
    writeback_c <= update_c;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      writeback_valid <= 1'b0;
      writeback_word <= 2'd0;
    end else if (update_load) begin
      writeback_valid <= 1'b1;
      writeback_word <= 2'd0;
    end else if (grant_update) begin
      writeback_valid <= ~writeback_last;
      writeback_word <= writeback_word + 2'd1;
    end
  end

  assign update_written = writeback_last;
  assign update_written_rb = writeback_rb;

  writeback_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(update_valid && writeback_valid && !writeback_last));

  // ==========================================================================
  // Zero flags
  // ==========================================================================

  // Updates return in issue order. At a clear, every prefetched RB whose
  // update is not yet written belongs to an earlier symbol, so that many
  // write-backs leave their flags set.

  logic [19:0]  zero_flag;
  logic [4:0]   outstanding;
  logic [4:0]   outstanding_next;
  logic [4:0]   stale;
  logic         stale_write;

  assign outstanding_next = outstanding + 5'(prefetch_start) - 5'(writeback_last);
  assign stale_write = writeback_last & (stale != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      outstanding <= 5'd0;
      stale <= 5'd0;
    end else begin
      outstanding <= outstanding_next;
      if (leak_clear)
        stale <= outstanding_next;
      else if (stale_write)
        stale <= stale - 5'd1;
    end
  end

  // Flags start set because the estimate is invalid after a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_flag <= '1;
    end else if (leak_clear) begin
      zero_flag <= '1;
    end else if (writeback_last && !stale_write) begin
      zero_flag[writeback_rb] <= 1'b0;
    end
  end

  // ==========================================================================
  // Prefetch
  // ==========================================================================

  logic                 prefetch_busy;
  logic [2:0]           prefetch_word;
  logic [5:0]           wh_base;
  logic [5:0]           c_base;
  logic                 prefetch_zero;
  logic                 capture_valid;
  logic [2:0]           capture_word;
  logic [7:0]           capture_clock;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      prefetch_busy <= 1'b0;
      prefetch_word <= 3'd0;
      prefetch_full <= 1'b0;
      capture_valid <= 1'b0;
      capture_word <= 3'd0;
    end else begin
      if (prefetch_start) begin
        prefetch_busy <= 1'b1;
        prefetch_word <= 3'd0;
      end else if (grant_prefetch) begin
        prefetch_busy <= prefetch_word != 3'd7;
        prefetch_word <= prefetch_word + 3'd1;
      end
      capture_valid <= grant_prefetch;
      capture_word <= prefetch_word;
      if (prefetch_release)
        prefetch_full <= 1'b0;
      else if (capture_valid && capture_word == 3'd7)
        prefetch_full <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_start) begin
      wh_base <= 6'(prefetch_rb) + (prefetch_wh_bank ? WH_BANK1_BASE : 6'd0);
      c_base <= 6'(prefetch_rb) + C_BASE;
      prefetch_zero <= zero_flag[prefetch_rb];
    end
  end

  assign prefetch_empty = ~prefetch_busy & ~capture_valid & ~prefetch_full;

  // Captured words, one clock gate each
  for (genvar j = 0; j < 8; j++) begin : capture
    sic_clock_gate gate (
      .clk     (clk),
      .enable  (capture_valid & (capture_word == 3'(j))),
      .test_en (test_en),
      .gclk    (capture_clock[j])
    );

    if (j < 4) begin : wh
      logic [63:0] word;

      always_ff @(posedge capture_clock[j]) begin
        word <= mem_rd_data;
      end

      assign coef_w[32 * j +: 32] = word[31:0];
      assign coef_h[32 * j +: 32] = word[63:32];
    end else begin : c
      logic [39:0] word;

      always_ff @(posedge capture_clock[j]) begin
        word <= mem_rd_data[39:0];
      end

      assign coef_c[40 * (j - 4) +: 40] = prefetch_zero ? 40'd0 : word;
    end
  end

  prefetch_when_empty: assert property (@(posedge clk) disable iff (!rst_n)
    !(prefetch_start && !prefetch_empty));

  // ==========================================================================
  // Staging words
  // ==========================================================================

  logic [2:0]                          staging_count;
  logic [1:0]                          staging_write_pointer;
  logic [1:0]                          staging_read_pointer;
  logic [STAGING_DEPTH-1:0]            staging_clock;
  logic [STAGING_DEPTH-1:0][7:0]       staging_addr;
  logic [STAGING_DEPTH-1:0][63:0]      staging_data;
  logic                                staging_push;
  logic [7:0]                          cw_word;

  assign staging_push = cw_valid & ~flush;
  assign cw_word = {1'b0, cw_addr} + (cw_bank ? WH_BANK1_WORD : 8'd0);

  for (genvar i = 0; i < STAGING_DEPTH; i++) begin : staging
    sic_clock_gate gate (
      .clk     (clk),
      .enable  (staging_push & (staging_write_pointer == 2'(i))),
      .test_en (test_en),
      .gclk    (staging_clock[i])
    );

    logic [7:0]   addr;
    logic [63:0]  data;

    always_ff @(posedge staging_clock[i]) begin
      addr <= cw_word;
      data <= cw_data;
    end

    assign staging_addr[i] = addr;
    assign staging_data[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      staging_count <= 3'd0;
      staging_write_pointer <= 2'd0;
      staging_read_pointer <= 2'd0;
    end else begin
      staging_count <= staging_count + 3'(staging_push) - 3'(grant_staging);
      if (staging_push)
        staging_write_pointer <= staging_write_pointer + 2'd1;
      if (grant_staging)
        staging_read_pointer <= staging_read_pointer + 2'd1;
    end
  end

  assign cw_written = grant_staging;

  staging_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(staging_push && staging_count == 3'(STAGING_DEPTH)));

  // ==========================================================================
  // Memory port, one access a cycle
  // ==========================================================================

  // Write-back goes first so that the scoreboard frees soon, the prefetch
  // next, and staging words take the remaining cycles.
  assign grant_update = writeback_valid;
  assign grant_prefetch = prefetch_busy & ~writeback_valid;
  assign grant_staging = (staging_count != 3'd0) & ~writeback_valid & ~prefetch_busy & ~flush;

  assign mem_rd_en = grant_prefetch;
  assign mem_rd_addr = prefetch_word[2] ? {c_base, prefetch_word[1:0]} : {wh_base, prefetch_word[1:0]};
  assign mem_wr_en = grant_update | grant_staging;
  assign mem_wr_addr = grant_update ? {writeback_base, writeback_word} : staging_addr[staging_read_pointer];
  assign mem_wr_data = grant_update ? {24'd0, writeback_c[writeback_word]} : staging_data[staging_read_pointer];

  assign idle = ~writeback_valid & ~prefetch_busy & ~capture_valid & ~prefetch_full
                & (staging_count == 3'd0) & (outstanding == 5'd0);

endmodule
