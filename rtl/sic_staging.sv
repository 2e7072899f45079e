// ============================================================================
// sic_staging.sv  Coefficient port, staging memories and bank copy
// ============================================================================

module sic_staging (
  input  logic               clk,
  input  logic               rst_n,

  // Core control
  input  logic               enable,
  input  logic               flush,
  input  logic               hold,

  // Coefficient port
  input  logic               coef_valid,
  output logic               coef_ready,
  input  logic [63:0]        coef_data,
  input  logic [8:0]         coef_addr,
  input  logic               coef_last,

  // Sequencer
  output logic               set_arriving,
  output logic               set_held,
  output logic               set_full,
  input  logic               copy_start,
  input  logic               copy_bank,
  output logic               copy_done,

  // Partition coefficient ports
  output logic [3:0]         cw_valid,
  output logic [3:0]         cw_bank,
  output logic [3:0][6:0]    cw_addr,
  output logic [3:0][63:0]   cw_data,
  input  logic [3:0]         cw_credit,

  // MBIST collars
  input  logic               bist_mode,
  input  logic               bist_write,
  input  logic               bist_read,
  input  logic [7:0]         bist_addr,
  input  logic [15:0]        bist_pattern,
  input  logic               bist_invert,
  input  logic               bist_clear,
  output logic [1:0]         bist_fail,
  output logic [1:0][7:0]    bist_fail_addr
);

  localparam logic [7:0] COPY_STEPS = 8'd160;
  localparam logic [2:0] CW_CREDITS = 3'd4;

  logic              accept;
  logic              ready_next;

  logic              word_valid;
  logic              word_last;
  logic [8:0]        word_addr;
  logic [63:0]       word_data;

  logic [1:0]        write_enable;
  logic              write_last;
  logic [7:0]        write_addr;
  logic [63:0]       write_data;

  // --------------------------------------------------------------------------
  // Coefficient port
  // --------------------------------------------------------------------------

  assign accept = coef_valid & coef_ready;
  assign set_arriving = accept & coef_last;
  assign set_held = set_full | word_last | write_last;
  assign ready_next = enable & ~set_arriving & ~set_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_ready <= 1'b0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
      word_addr <= 9'd0;
    end else begin
      coef_ready <= ready_next;
      word_valid <= accept & ~flush;
      word_last <= set_arriving & ~flush;
      word_addr <= coef_addr;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= coef_data;
  end

  // Word 4r + p goes to macro (r mod 4) div 2 at 80 (r mod 2) + 4 (r div 4) + p
  always_ff @(posedge clk) begin
    if (!rst_n | flush) begin
      write_enable <= 2'b00;
      write_last <= 1'b0;
      write_addr <= 8'd0;
    end else begin
      write_enable[0] <= word_valid & (word_addr < 9'd320) & ~word_addr[3];
      write_enable[1] <= word_valid & (word_addr < 9'd320) & word_addr[3];
      write_last <= word_last;
      write_addr <= (word_addr[2] ? 8'd80 : 8'd0) + {1'b0, word_addr[8:4], word_addr[1:0]};
    end
  end

  always_ff @(posedge clk) begin
    write_data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n | flush | hold)
      set_full <= 1'b0;
    else if (write_last)
      set_full <= 1'b1;
    else if (copy_done)
      set_full <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Bank copy
  // --------------------------------------------------------------------------

  logic              copy_active;
  logic              target_bank;
  logic [1:0]        read_enable;
  logic [1:0][7:0]   read_addr;
  logic [1:0][63:0]  read_data;
  logic [1:0]        read_pending;
  logic [1:0]        read_odd;
  logic [1:0][6:0]   read_word;
  logic [1:0]        macro_done;
  logic [3:0]        credit_full;
  logic [3:0]        credit_take;
  logic              steps_done;

  // Each macro alternates between its two partitions, one word each in turn.
  for (genvar m = 0; m < 2; m++) begin : g_copy
    logic [7:0]  step;
    logic [2:0]  even_credit;
    logic [2:0]  odd_credit;
    logic        odd;
    logic        credit_ok;

    assign odd = step[0];
    assign credit_ok = odd ? (odd_credit != 3'd0) : (even_credit != 3'd0);
    assign read_enable[m] = copy_active & (step != COPY_STEPS) & credit_ok;
    assign read_addr[m] = (odd ? 8'd80 : 8'd0) + {1'b0, step[7:1]};
    assign macro_done[m] = step == COPY_STEPS;
    assign credit_take[2 * m] = read_enable[m] & ~odd;
    assign credit_take[2 * m + 1] = read_enable[m] & odd;
    assign credit_full[2 * m] = even_credit == CW_CREDITS;
    assign credit_full[2 * m + 1] = odd_credit == CW_CREDITS;

    always_ff @(posedge clk) begin
      if (!rst_n | flush | hold) begin
        step <= 8'd0;
        even_credit <= CW_CREDITS;
        odd_credit <= CW_CREDITS;
        read_pending[m] <= 1'b0;
        read_odd[m] <= 1'b0;
        read_word[m] <= 7'd0;
      end else begin
        if (copy_start)
          step <= 8'd0;
        else if (read_enable[m])
          step <= step + 8'd1;
        even_credit <= even_credit + 3'(cw_credit[2 * m]) - 3'(credit_take[2 * m]);
        odd_credit <= odd_credit + 3'(cw_credit[2 * m + 1]) - 3'(credit_take[2 * m + 1]);
        read_pending[m] <= read_enable[m];
        read_odd[m] <= odd;
        read_word[m] <= step[7:1];
      end
    end
  end

  assign steps_done = (&macro_done) & (read_pending == 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n | flush | hold) begin
      copy_active <= 1'b0;
      copy_done <= 1'b0;
      target_bank <= 1'b0;
    end else begin
      copy_done <= 1'b0;
      if (copy_start) begin
        copy_active <= 1'b1;
        target_bank <= copy_bank;
      end else if (copy_active & steps_done & (&credit_full) & ~copy_done) begin
        copy_active <= 1'b0;
        copy_done <= 1'b1;
      end
    end
  end

  // Partition word registers, one per macro and shared by its two partitions
  logic [1:0][6:0]   macro_word;
  logic [1:0][63:0]  macro_data;

  always_ff @(posedge clk) begin
    if (!rst_n | flush | hold) begin
      cw_valid <= 4'd0;
      macro_word <= '0;
    end else begin
      cw_valid <= {read_pending[1] & read_odd[1], read_pending[1] & ~read_odd[1],
                   read_pending[0] & read_odd[0], read_pending[0] & ~read_odd[0]};
      macro_word <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    macro_data <= read_data;
  end

  assign cw_bank = {4{target_bank}};
  assign cw_addr = {macro_word[1], macro_word[1], macro_word[0], macro_word[0]};
  assign cw_data = {macro_data[1], macro_data[1], macro_data[0], macro_data[0]};

  // --------------------------------------------------------------------------
  // Staging memories
  // --------------------------------------------------------------------------

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sic_sram_256x64 u_sram (
      .clk            (clk),
      .rst_n          (rst_n),
      .rd_en          (read_enable[m]),
      .rd_addr        (read_addr[m]),
      .rd_data        (read_data[m]),
      .wr_en          (write_enable[m]),
      .wr_addr        (write_addr),
      .wr_data        (write_data),
      .bist_mode      (bist_mode),
      .bist_write     (bist_write),
      .bist_read      (bist_read),
      .bist_addr      (bist_addr),
      .bist_pattern   (bist_pattern),
      .bist_invert    (bist_invert),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[m]),
      .bist_fail_addr (bist_fail_addr[m])
    );
  end

  // A copy runs only while coef_ready is low, so a macro never sees both.
  // Before the first reset the registers hold their power-up values, and
  // the synchronized rst_n may start high: the check waits for a reset.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  copy_or_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(|(read_enable & write_enable)));
`endif

endmodule
