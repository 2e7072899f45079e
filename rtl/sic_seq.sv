// ============================================================================
// sic_seq.sv  Pass sequencer, symbol contexts and coefficient banks
// ============================================================================

module sic_seq (
  input  logic             clk,
  input  logic             rst_n,

  // Register ring
  input  logic             cfg_valid,
  input  logic [36:0]      cfg_data,
  output logic             cfg_request,
  output logic [2:0]       status,

  // MBIST controller
  input  logic             flush_req,
  input  logic             mbist_busy,
  input  logic             mbist_run_end,
  output logic             flush_done,

  // Core control
  output logic             enable,
  output logic             flush,
  output logic             hold,

  // Sample distribution
  output logic             admit_ok,
  output logic             next_bank,
  output logic [6:0]       load_num_rb,
  output logic             slot_block,
  input  logic             admit_valid,
  input  logic             admit_slot,
  input  logic             admit_bank,
  input  logic             sample_error,

  // Coefficient staging
  input  logic             set_full,
  input  logic             set_held,
  input  logic             copy_done,
  output logic             copy_start,
  output logic             copy_bank,

  // Output merge
  output logic             symbol_push,
  output logic [6:0]       symbol_num_rb,
  input  logic             symbol_full,

  // Partition commands
  output logic             seq_valid,
  output logic             seq_bank,
  output logic             seq_first,
  output logic             seq_last,
  output logic             seq_out_en,
  output logic             seq_clear,
  output logic             seq_wh_bank,
  output logic [3:0][4:0]  seq_num_rb,
  output logic [1:0]       seq_qam,
  output logic [7:0]       seq_step,
  output logic             seq_flush,
  input  logic [3:0]       seq_credit,
  input  logic [3:0]       seq_done,
  input  logic [3:0]       seq_idle
);

  typedef struct packed {
    logic [7:0] step3;
    logic [7:0] step2;
    logic [7:0] step1;
    logic [1:0] qam;
    logic [1:0] passes;
    logic [6:0] num_rb;
  } ring_values_t;

  typedef struct packed {
    logic          out_en;
    logic          clear;
    logic          wh_bank;
    ring_values_t  values;
  } context_t;

  // Register map reset values: steps 0x40, QAM 3, three passes, 80 RBs
  localparam ring_values_t RING_DEFAULT = {8'h40, 8'h40, 8'h40, 2'd3, 2'd3, 7'd80};

  localparam logic [11:0] ADMIT_LEAD = 12'd600;

  // Pass commands of a symbol wait until its ld_start has crossed the whole
  // north strip, so that pass 1 never follows the load pointer of the symbol
  // before.
  localparam int          ISSUE_DELAY = 6;

  // Partition outputs are ignored for 8 cycles after a flush, with margin
  localparam logic [3:0]  QUIET = 4'd10;

  // A {w, h} bank stays in use after the last read of its symbol buffer, for
  // coefficient reads still behind it in the partition.
  localparam logic [5:0]  WH_GUARD = 6'd63;

  // --------------------------------------------------------------------------
  // Flush and hold
  // --------------------------------------------------------------------------

  logic        hold_request;
  logic        hold_seen;
  logic [3:0]  quiet;
  logic        cfg_ok;
  logic        restart;

  assign hold_request = flush_req | mbist_busy;
  assign flush = hold_request & ~hold_seen;
  assign hold = hold_seen | (quiet != 4'd0);
  assign enable = cfg_ok & ~hold_request & ~hold;
  assign restart = flush | hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_seen <= 1'b0;
      quiet <= 4'd0;
      flush_done <= 1'b0;
      seq_flush <= 1'b0;
    end else begin
      hold_seen <= hold_request;
      if (flush)
        quiet <= QUIET;
      else if (quiet != 4'd0)
        quiet <= quiet - 4'd1;
      flush_done <= flush_req & hold_seen & (quiet == 4'd0) & (&seq_idle);
      seq_flush <= flush;
    end
  end

  // --------------------------------------------------------------------------
  // Ring values and status
  // --------------------------------------------------------------------------

  ring_values_t  received;
  ring_values_t  checked;
  ring_values_t  pending;
  ring_values_t  applied;
  logic          pending_clear;
  logic          range_error;
  logic          status_clear;
  logic          slot_take;
  logic          new_clear;
  logic          sample_error_flag;
  logic          bist_dirty_flag;
  logic          cfg_error_flag;

  assign received = cfg_data[34:0];
  assign range_error = (received.num_rb == 7'd0) | (received.num_rb > 7'd80) | (received.passes == 2'd0);
  assign status_clear = cfg_valid & cfg_data[36];
  assign slot_take = admit_valid & admit_slot;

  always_comb begin
    checked = received;
    if ((received.num_rb == 7'd0) | (received.num_rb > 7'd80))
      checked.num_rb = 7'd80;
    if (received.passes == 2'd0)
      checked.passes = 2'd3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ok <= 1'b0;
      cfg_request <= 1'b0;
      pending <= RING_DEFAULT;
      pending_clear <= 1'b0;
      applied <= RING_DEFAULT;
      sample_error_flag <= 1'b0;
      bist_dirty_flag <= 1'b0;
      cfg_error_flag <= 1'b0;
    end else begin
      cfg_request <= ~cfg_ok & ~cfg_valid;
      if (cfg_valid)
        cfg_ok <= 1'b1;

      if (cfg_valid)
        pending <= checked;
      if (cfg_valid)
        pending_clear <= cfg_data[35];
      else if (admit_valid & new_clear)
        pending_clear <= 1'b0;
      if (slot_take)
        applied <= pending;

      sample_error_flag <= (sample_error_flag & ~status_clear) | sample_error;
      bist_dirty_flag <= (bist_dirty_flag & ~status_clear) | mbist_run_end;
      cfg_error_flag <= (cfg_error_flag & ~status_clear) | (cfg_valid & range_error);
    end
  end

  assign status = {cfg_error_flag, bist_dirty_flag, sample_error_flag};

  // --------------------------------------------------------------------------
  // Admission and symbol context
  // --------------------------------------------------------------------------

  context_t [1:0] context_store;
  logic [9:0]     rb_cycles [2];
  logic [11:0]    schedule [2];
  logic [1:0]     schedule_short;
  logic [11:0]    later_passes [2];
  logic [1:0]     busy;
  logic [5:0]     guard [2];
  logic           last_bank;
  logic [2:0]     settle;
  logic           current_wh;
  logic [1:0]     wh_valid;
  logic [1:0]     wh_in_use;
  logic           copied_waiting;
  logic           copying;
  logic           leak_valid;
  logic           flip;
  logic           new_wh;
  logic           new_out_en;
  ring_values_t   new_values;
  context_t       new_context;
  logic [1:0]     bank_holds_wh;
  logic [1:0]     bank_wh;

  logic           tracked_valid;
  logic           tracked_bank;
  logic [11:0]    tracked_left;
  logic [11:0]    tracked_floor;
  logic           tracked_near;
  logic           in_flight_near;
  logic           retire;
  logic           retire_bank;
  logic           retire_last;

  assign flip = slot_take & copied_waiting;
  assign new_wh = current_wh ^ flip;
  assign new_values = admit_slot ? pending : applied;
  // A leakage clear waits for a slot whose coefficient bank is valid, so
  // that no enabled symbol uses an estimate trained on an invalid bank.
  assign new_clear = admit_slot & pending_clear & wh_valid[new_wh];
  assign new_out_en = wh_valid[new_wh] & (leak_valid | new_clear);

  assign new_context = {new_out_en, new_clear, new_wh, new_values};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [4:0]  quarter;

    always_ff @(posedge clk) begin
      if (!rst_n)
        context_store[b] <= {3'b000, RING_DEFAULT};
      else if (admit_valid & (admit_bank == 1'(b)))
        context_store[b] <= new_context;
    end

    // Schedule length and its flags, settled three cycles after the context
    // is written, which the admission settle count covers
    assign quarter = 5'((context_store[b].values.num_rb + 7'd3) >> 2);

    always_ff @(posedge clk) begin
      rb_cycles[b] <= 10'(quarter) * 10'(sic_pkg::RB_CYCLES);
      case (context_store[b].values.passes)
        2'd1:    schedule[b] <= 12'(rb_cycles[b]);
        2'd2:    schedule[b] <= 12'(rb_cycles[b]) << 1;
        default: schedule[b] <= 12'(rb_cycles[b]) + (12'(rb_cycles[b]) << 1);
      endcase
      schedule_short[b] <= schedule[b] <= ADMIT_LEAD;
      later_passes[b] <= schedule[b] - 12'(rb_cycles[b]);
    end

    assign bank_holds_wh[b] = busy[b] | (guard[b] != 6'd0);
    assign bank_wh[b] = context_store[b].wh_bank;
  end

  assign wh_in_use[0] = (bank_holds_wh[0] & ~bank_wh[0]) | (bank_holds_wh[1] & ~bank_wh[1]);
  assign wh_in_use[1] = (bank_holds_wh[0] & bank_wh[0]) | (bank_holds_wh[1] & bank_wh[1]);

  assign in_flight_near = (tracked_valid & (tracked_bank == last_bank)) ? tracked_near : schedule_short[last_bank];

  always_ff @(posedge clk) begin
    if (!rst_n | restart) begin
      busy <= 2'b00;
      guard[0] <= 6'd0;
      guard[1] <= 6'd0;
      settle <= 3'd0;
      admit_ok <= 1'b0;
      wh_valid <= 2'b00;
      copied_waiting <= 1'b0;
      copying <= 1'b0;
      leak_valid <= 1'b0;
      copy_start <= 1'b0;
      symbol_push <= 1'b0;
    end else begin
      admit_ok <= ~busy[~last_bank] & (~busy[last_bank] | in_flight_near) & ~symbol_full & (settle == 3'd0) & ~admit_valid;

      // Admission
      if (admit_valid) begin
        busy[admit_bank] <= 1'b1;
        settle <= 3'd4;
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      if (admit_valid & new_clear)
        leak_valid <= 1'b1;
      symbol_push <= admit_valid & new_out_en;

      // Bank release
      for (int b = 0; b < 2; b++)
        if (guard[b] != 6'd0)
          guard[b] <= guard[b] - 6'd1;
      if (retire & retire_last) begin
        busy[retire_bank] <= 1'b0;
        guard[retire_bank] <= WH_GUARD;
      end

      // Coefficient copy. A slot takes the last completed set, so a newer set
      // overwrites a copied set that no slot has taken yet.
      copy_start <= 1'b0;
      if (set_full & ~copying & ~wh_in_use[~current_wh]) begin
        copy_start <= 1'b1;
        copying <= 1'b1;
        copied_waiting <= 1'b0;
        wh_valid[~current_wh] <= 1'b0;
      end
      if (copy_done) begin
        copying <= 1'b0;
        copied_waiting <= 1'b1;
        wh_valid[copy_bank] <= 1'b1;
      end
      if (flip)
        copied_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bank <= 1'b1;
      current_wh <= 1'b0;
      copy_bank <= 1'b1;
      symbol_num_rb <= 7'd80;
    end else begin
      if (admit_valid)
        last_bank <= admit_bank;
      if (flip)
        current_wh <= ~current_wh;
      if (~copying)
        copy_bank <= ~current_wh;
      symbol_num_rb <= new_values.num_rb;
    end
  end

  assign next_bank = ~last_bank;
  assign load_num_rb = last_bank ? context_store[1].values.num_rb : context_store[0].values.num_rb;
  assign slot_block = set_held;

  // --------------------------------------------------------------------------
  // Pass issue
  // --------------------------------------------------------------------------

  logic [ISSUE_DELAY-1:0]  delay_valid;
  logic [ISSUE_DELAY-1:0]  delay_bank;
  logic [1:0]              queue_valid;
  logic [1:0]              queue_bank;
  logic [1:0]              queue_valid_next;
  logic [1:0]              queue_bank_next;
  logic [1:0]              pass_index;
  context_t                head;
  logic                    credits_ok;
  logic                    issue;
  logic                    issue_first;
  logic                    issue_last;
  logic [3:0]              credit_left;
  logic [3:0][4:0]         local_rbs;
  logic [3:0]              done_ready;
  logic [3:0]              track_bank;
  logic [3:0]              track_last;
  logic [1:0]              track_write;
  logic [1:0]              track_read;
  logic [2:0]              track_count;
  logic [2:0]              outstanding;
  logic [2:0]              outstanding_before;
  logic                    start_armed;
  logic [2:0]              start_wait;
  logic                    start_bank;
  logic                    start_now;
  logic                    start_now_bank;
  logic [7:0]              head_rbs;

  assign head = queue_bank[0] ? context_store[1] : context_store[0];
  assign issue_first = pass_index == 2'd1;
  assign issue_last = pass_index == head.values.passes;
  assign head_rbs = 8'(head.values.num_rb) + 8'd3;

  assign credits_ok = &credit_left;

  assign issue = queue_valid[0] & credits_ok & (track_count != 3'd4) & ~restart;

  // Symbol queue in admission order
  always_comb begin
    queue_valid_next = queue_valid;
    queue_bank_next = queue_bank;
    if (issue & issue_last) begin
      queue_valid_next = {1'b0, queue_valid[1]};
      queue_bank_next = {queue_bank[1], queue_bank[1]};
    end
    if (delay_valid[ISSUE_DELAY-1]) begin
      if (!queue_valid_next[0]) begin
        queue_valid_next[0] = 1'b1;
        queue_bank_next[0] = delay_bank[ISSUE_DELAY-1];
      end else begin
        queue_valid_next[1] = 1'b1;
        queue_bank_next[1] = delay_bank[ISSUE_DELAY-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | restart) begin
      delay_valid <= '0;
      delay_bank <= '0;
      queue_valid <= 2'b00;
      queue_bank <= 2'b00;
      pass_index <= 2'd1;
    end else begin
      delay_valid <= {delay_valid[ISSUE_DELAY-2:0], admit_valid};
      delay_bank <= {delay_bank[ISSUE_DELAY-2:0], admit_bank};
      queue_valid <= queue_valid_next;
      queue_bank <= queue_bank_next;
      if (issue)
        pass_index <= issue_last ? 2'd1 : pass_index + 2'd1;
    end
  end

  // Command register
  always_ff @(posedge clk) begin
    if (!rst_n | restart) begin
      seq_valid <= 1'b0;
      seq_bank <= 1'b0;
      seq_first <= 1'b0;
      seq_last <= 1'b0;
      seq_out_en <= 1'b0;
      seq_clear <= 1'b0;
      seq_wh_bank <= 1'b0;
      seq_num_rb <= '0;
      seq_qam <= 2'd0;
      seq_step <= 8'd0;
    end else begin
      seq_valid <= issue;
      if (issue) begin
        seq_bank <= queue_bank[0];
        seq_first <= issue_first;
        seq_last <= issue_last;
        seq_out_en <= issue_last & head.out_en;
        seq_clear <= issue_first & head.clear;
        seq_wh_bank <= head.wh_bank;
        seq_num_rb <= local_rbs;
        seq_qam <= head.values.qam;
        case (pass_index)
          2'd1:    seq_step <= head.values.step1;
          2'd2:    seq_step <= head.values.step2;
          default: seq_step <= head.values.step3;
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credits and pass retirement
  // --------------------------------------------------------------------------

  // Each partition owns ceil((NUM_RB - q) / 4) RBs of the symbol
  for (genvar q = 0; q < 4; q++) begin : g_part
    logic [1:0]  credit;
    logic [2:0]  done_count;

    assign local_rbs[q] = 5'((head_rbs - 8'(q)) >> 2);
    assign credit_left[q] = credit != 2'd0;
    assign done_ready[q] = done_count != 3'd0;

    always_ff @(posedge clk) begin
      if (!rst_n | restart) begin
        credit <= 2'd2;
        done_count <= 3'd0;
      end else begin
        credit <= credit + 2'(seq_credit[q]) - 2'(issue);
        done_count <= done_count + 3'(seq_done[q]) - 3'(retire);
      end
    end
  end

  assign retire = (track_count != 3'd0) & (&done_ready);
  assign retire_bank = track_bank[track_read];
  assign retire_last = track_last[track_read];

  always_ff @(posedge clk) begin
    if (!rst_n | restart) begin
      track_bank <= 4'd0;
      track_last <= 4'd0;
      track_write <= 2'd0;
      track_read <= 2'd0;
      track_count <= 3'd0;
    end else begin
      if (issue) begin
        track_bank[track_write] <= queue_bank[0];
        track_last[track_write] <= issue_last;
        track_write <= track_write + 2'd1;
      end
      if (retire)
        track_read <= track_read + 2'd1;
      track_count <= track_count + 3'(issue) - 3'(retire);
    end
  end

  // --------------------------------------------------------------------------
  // Schedule of the symbol in flight
  // --------------------------------------------------------------------------

  // Partition 0 owns the most RBs, so its pass 1 start begins the schedule.
  assign outstanding_before = outstanding - 3'(seq_done[0]);

  always_comb begin
    start_now = 1'b0;
    start_now_bank = start_bank;
    if (issue & issue_first) begin
      start_now = outstanding_before == 3'd0;
      start_now_bank = queue_bank[0];
    end else if (start_armed & seq_done[0] & (start_wait == 3'd1)) begin
      start_now = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | restart) begin
      outstanding <= 3'd0;
      start_armed <= 1'b0;
      start_wait <= 3'd0;
      start_bank <= 1'b0;
      tracked_valid <= 1'b0;
      tracked_bank <= 1'b0;
      tracked_left <= 12'd0;
      tracked_floor <= 12'd0;
      tracked_near <= 1'b1;
    end else begin
      outstanding <= outstanding + 3'(issue) - 3'(seq_done[0]);

      if (issue & issue_first) begin
        start_armed <= outstanding_before != 3'd0;
        start_wait <= outstanding_before;
        start_bank <= queue_bank[0];
      end else if (start_armed & seq_done[0]) begin
        start_wait <= start_wait - 3'd1;
        if (start_wait == 3'd1)
          start_armed <= 1'b0;
      end

      if (admit_valid & (tracked_bank == admit_bank))
        tracked_valid <= 1'b0;
      // The count stays at or above the nominal length of the passes not yet
      // started, so a pass 1 that waits for samples delays the next admission.
      // The near flag follows the count a cycle ahead, so the admission
      // check reads a register instead of an 11-bit comparison.
      if (start_now) begin
        tracked_valid <= 1'b1;
        tracked_bank <= start_now_bank;
        tracked_left <= schedule[start_now_bank];
        tracked_floor <= later_passes[start_now_bank];
        tracked_near <= schedule_short[start_now_bank];
      end else begin
        if (tracked_left > tracked_floor) begin
          tracked_left <= tracked_left - 12'd1;
          tracked_near <= tracked_left <= ADMIT_LEAD + 12'd1;
        end else begin
          tracked_near <= tracked_left <= ADMIT_LEAD;
        end
        if (seq_done[0])
          tracked_floor <= (tracked_floor > 12'(rb_cycles[tracked_bank])) ? tracked_floor - 12'(rb_cycles[tracked_bank]) : 12'd0;
      end
    end
  end

endmodule
