// ============================================================================
// sic_pass_ctrl.sv  Pass command queue and RB issue
// ============================================================================

module sic_pass_ctrl #(
  parameter int LANES = 2,
  parameter int EQ_CREDITS = 36
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,

  // Pass commands after the edge register
  input  logic                  seq_valid,
  input  logic                  seq_bank,
  input  logic                  seq_first,
  input  logic                  seq_last,
  input  logic                  seq_out_en,
  input  logic                  seq_clear,
  input  logic                  seq_wh_bank,
  input  logic [4:0]            seq_num_rb,
  input  logic [1:0]            seq_qam,
  input  logic [7:0]            seq_step,
  output logic                  command_taken,
  output logic                  pass_done,
  output logic                  idle,

  // Reorder credits after the edge register
  input  logic [1:0]            eq_credit,

  // Loader
  input  logic [1:0][7:0]       ready_count,
  input  logic [1:0][7:0]       limit,

  // Symbol buffer reads, macro m = 2 x bank + half
  output logic [3:0]            read_enable,
  output logic [7:0]            read_addr,
  input  logic [3:0][127:0]     read_data,

  // Coefficient controller
  output logic                  prefetch_start,
  output logic [4:0]            prefetch_rb,
  output logic                  prefetch_wh_bank,
  output logic                  prefetch_release,
  input  logic                  prefetch_empty,
  input  logic                  prefetch_full,
  output logic                  leak_clear,
  input  logic                  update_written,
  input  logic [4:0]            update_written_rb,

  // Datapath
  output logic                  lane_valid,
  output logic                  lane_rb_first,
  output logic                  lane_sub_last,
  output logic                  lane_rb_last,
  output logic [1:0]            lane_port_base,
  output logic [LANES*48-1:0]   lane_data,
  output logic [1:0]            lane_qam,
  output logic [7:0]            lane_step,
  output logic                  lane_out_en,
  output logic [4:0]            lane_tag,
  input  logic                  z_valid,
  input  logic                  upd_valid,
  output logic                  z_keep,
  output logic                  upd_keep
);

  localparam int          PHASES = 4 / LANES;
  localparam logic [1:0]  LAST_PHASE = 2'(PHASES - 1);
  localparam logic [6:0]  CREDIT_START = 7'(EQ_CREDITS);
  localparam logic [6:0]  RB_CREDITS = 7'd12;

  typedef struct packed {
    logic        bank;
    logic        first;
    logic        out_en;
    logic        wh_bank;
    logic [4:0]  num_rb;
    logic [1:0]  qam;
    logic [7:0]  step;
  } pass_t;

  typedef struct packed {
    logic        clear;
    pass_t       pass;
  } command_t;

  // ==========================================================================
  // Command queue
  // ==========================================================================

  command_t       incoming;
  command_t [1:0] queue;
  command_t [1:0] queue_next;
  logic [1:0]     queue_valid;
  logic [1:0]     queue_valid_next;
  logic           push;
  logic           take;
  logic           pass_active;

  // Output is enabled only in the last pass
  assign incoming.clear = seq_clear;
  assign incoming.pass.bank = seq_bank;
  assign incoming.pass.first = seq_first;
  assign incoming.pass.out_en = seq_out_en & seq_last;
  assign incoming.pass.wh_bank = seq_wh_bank;
  assign incoming.pass.num_rb = seq_num_rb;
  assign incoming.pass.qam = seq_qam;
  assign incoming.pass.step = seq_step;

  assign push = seq_valid & ~flush;
  assign take = queue_valid[0] & ~pass_active & ~flush;

  always_comb begin
    queue_valid_next = queue_valid;
    queue_next = queue;
    if (take) begin
      queue_valid_next = {1'b0, queue_valid[1]};
      queue_next[0] = queue[1];
    end
    if (push) begin
      if (!queue_valid_next[0]) begin
        queue_valid_next[0] = 1'b1;
        queue_next[0] = incoming;
      end else begin
        queue_valid_next[1] = 1'b1;
        queue_next[1] = incoming;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      queue_valid <= 2'b00;
    else
      queue_valid <= queue_valid_next;
  end

  always_ff @(posedge clk) begin
    queue <= queue_next;
  end

  assign command_taken = take;
  assign leak_clear = take & queue[0].clear;

  command_queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && queue_valid[1] && !take));

  // ==========================================================================
  // Prefetch order and update scoreboard
  // ==========================================================================

  pass_t        pass;
  logic [4:0]   pass_rb;
  logic [7:0]   pass_base;
  logic         pass_last_rb;
  logic [19:0]  pending;
  logic         fill_rb;
  logic         fill_empty;

  logic         item_valid;
  logic         item_empty;
  logic         item_bank;
  logic         item_first;
  logic         item_out_en;
  logic         item_last_rb;
  logic [1:0]   item_qam;
  logic [7:0]   item_step;
  logic [4:0]   item_rb;
  logic [7:0]   item_base;
  logic [7:0]   item_end;
  logic         start;
  logic         take_empty;

  assign pass_last_rb = pass_rb == (pass.num_rb - 5'd1);

  // The next RB of a pass is prefetched once the coefficient buffer is free
  // and the previous pass has written this RB's update.
  assign fill_rb = pass_active & (pass.num_rb != 5'd0) & ~item_valid & prefetch_empty & ~pending[pass_rb] & ~flush;
  assign fill_empty = pass_active & (pass.num_rb == 5'd0) & ~item_valid & ~flush;

  assign prefetch_start = fill_rb;
  assign prefetch_rb = pass_rb;
  assign prefetch_wh_bank = pass.wh_bank;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pass_active <= 1'b0;
      pass_rb <= 5'd0;
      pass_base <= 8'd0;
      pending <= '0;
    end else begin
      if (take) begin
        pass_active <= 1'b1;
        pass_rb <= 5'd0;
        pass_base <= 8'd0;
      end else if (fill_rb) begin
        pass_active <= ~pass_last_rb;
        pass_rb <= pass_rb + 5'd1;
        pass_base <= pass_base + 8'd12;
      end else if (fill_empty) begin
        pass_active <= 1'b0;
      end
      if (update_written)
        pending[update_written_rb] <= 1'b0;
      if (fill_rb)
        pending[pass_rb] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      pass <= queue[0].pass;
  end

  // Item waiting for issue
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      item_valid <= 1'b0;
      item_empty <= 1'b0;
    end else if (fill_rb || fill_empty) begin
      item_valid <= 1'b1;
      item_empty <= fill_empty;
    end else if (start || take_empty) begin
      item_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_rb) begin
      item_bank <= pass.bank;
      item_first <= pass.first;
      item_out_en <= pass.out_en;
      item_last_rb <= pass_last_rb;
      item_qam <= pass.qam;
      item_step <= pass.step;
      item_rb <= pass_rb;
      item_base <= pass_base;
      item_end <= pass_base + 8'd12;
    end
  end

  // ==========================================================================
  // RB issue
  // ==========================================================================

  logic        run;
  logic        run_end;
  logic [1:0]  phase;
  logic [3:0]  sub;
  logic [7:0]  addr;
  logic        beyond;
  logic        rb_first;
  logic        run_bank;
  logic        run_out_en;
  logic        run_last_rb;
  logic [1:0]  run_qam;
  logic [7:0]  run_step;
  logic [4:0]  run_rb;
  logic [1:0]  port_base;
  logic        load_ok;
  logic        credit_ok;
  logic [6:0]  credits;
  logic        flushed;

  assign run_end = run & (sub == 4'd11) & (phase == LAST_PHASE);
  assign load_ok = ~item_first | (ready_count[item_bank] >= item_end);
  assign credit_ok = ~item_out_en | (credits >= RB_CREDITS);
  assign start = item_valid & ~item_empty & prefetch_full & load_ok & credit_ok & (~run | run_end) & ~flush;
  assign take_empty = item_valid & item_empty & ~run & ~flush;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      run <= 1'b0;
      rb_first <= 1'b0;
      phase <= 2'd0;
      sub <= 4'd0;
    end else if (start) begin
      run <= 1'b1;
      rb_first <= 1'b1;
      phase <= 2'd0;
      sub <= 4'd0;
    end else if (run_end) begin
      run <= 1'b0;
      rb_first <= 1'b0;
    end else if (run) begin
      rb_first <= 1'b0;
      if (phase == LAST_PHASE) begin
        phase <= 2'd0;
        sub <= sub + 4'd1;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // Subcarriers at or beyond the close limit are not read and feed zeros.
  always_ff @(posedge clk) begin
    if (start) begin
      addr <= item_base;
      beyond <= item_base >= limit[item_bank];
      run_bank <= item_bank;
      run_out_en <= item_out_en;
      run_last_rb <= item_last_rb;
      run_qam <= item_qam;
      run_step <= item_step;
      run_rb <= item_rb;
    end else if (run && phase == LAST_PHASE) begin
      addr <= addr + 8'd1;
      beyond <= (addr + 8'd1) >= limit[run_bank];
    end
  end

  // Two lanes read macro A and B on alternate cycles. One lane reads every
  // other cycle and takes its second port from the held word.
  assign port_base = (LANES == 2) ? {phase[0], 1'b0} : phase;

  always_comb begin
    for (int m = 0; m < 4; m++)
      read_enable[m] = run & ~beyond & ~port_base[0] & (2'(m) == {run_bank, port_base[1]});
  end

  assign read_addr = addr;
  assign pass_done = ((run_end & run_last_rb) | take_empty) & ~flush;

  // ==========================================================================
  // Read pipeline to the datapath
  // ==========================================================================

  logic          read_valid;
  logic          read_rb_first;
  logic          read_sub_last;
  logic          read_rb_last;
  logic [1:0]    read_port_base;
  logic [1:0]    read_macro;
  logic          read_beyond;
  logic [1:0]    read_qam;
  logic [7:0]    read_step;
  logic          read_out_en;
  logic [4:0]    read_tag;
  logic [127:0]  read_word;
  logic [95:0]   lane_word;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      read_valid <= run;
      lane_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_rb_first <= rb_first;
    read_sub_last <= phase == LAST_PHASE;
    read_rb_last <= run_end;
    read_port_base <= port_base;
    read_macro <= {run_bank, port_base[1]};
    read_beyond <= beyond;
    read_qam <= run_qam;
    read_step <= run_step;
    read_out_en <= run_out_en;
    read_tag <= run_rb;

    lane_rb_first <= read_rb_first;
    lane_sub_last <= read_sub_last;
    lane_rb_last <= read_rb_last;
    lane_port_base <= read_port_base;
    lane_qam <= read_qam;
    lane_step <= read_step;
    lane_out_en <= read_out_en;
    lane_tag <= read_tag;
  end

  // Macro output register
  assign read_word = read_data[read_macro];

  always_ff @(posedge clk) begin
    if (read_valid && !read_port_base[0])
      lane_word <= read_beyond ? 96'd0 : read_word[95:0];
  end

  if (LANES == 2) begin : two_lanes
    assign lane_data = lane_word;
  end else if (LANES == 1) begin : one_lane
    assign lane_data = lane_port_base[0] ? lane_word[95:48] : lane_word[47:0];
  end

  // The datapath samples the coefficients in the first cycle of the RB.
  assign prefetch_release = lane_valid & lane_rb_first;

  // ==========================================================================
  // Reorder credits
  // ==========================================================================

  // After a flush the count stays at its start value until the next command.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      flushed <= 1'b1;
      credits <= CREDIT_START;
    end else if (flushed) begin
      flushed <= ~push;
      credits <= CREDIT_START;
    end else begin
      credits <= credits + 7'(eq_credit) - ((start && item_out_en) ? RB_CREDITS : 7'd0);
    end
  end

  credits_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    credits <= CREDIT_START);

  // ==========================================================================
  // Results in flight
  // ==========================================================================

  // The datapath cannot be stopped, so a flush marks its results in flight
  // for discard. Results return in issue order.

  logic        z_issue;
  logic        upd_issue;
  logic [6:0]  z_inflight;
  logic [6:0]  z_inflight_next;
  logic [6:0]  z_discard;
  logic [4:0]  upd_inflight;
  logic [4:0]  upd_inflight_next;
  logic [4:0]  upd_discard;

  assign z_issue = lane_valid & lane_sub_last & lane_out_en;
  assign upd_issue = lane_valid & lane_rb_last;
  assign z_inflight_next = z_inflight + 7'(z_issue) - 7'(z_valid);
  assign upd_inflight_next = upd_inflight + 5'(upd_issue) - 5'(upd_valid);
  assign z_keep = z_valid & (z_discard == 7'd0);
  assign upd_keep = upd_valid & (upd_discard == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_inflight <= 7'd0;
      z_discard <= 7'd0;
      upd_inflight <= 5'd0;
      upd_discard <= 5'd0;
    end else begin
      z_inflight <= z_inflight_next;
      upd_inflight <= upd_inflight_next;
      if (flush) begin
        z_discard <= z_inflight_next;
        upd_discard <= upd_inflight_next;
      end else begin
        z_discard <= z_discard - 7'(z_valid && !z_keep);
        upd_discard <= upd_discard - 5'(upd_valid && !upd_keep);
      end
    end
  end

  assign idle = ~queue_valid[0] & ~pass_active & ~item_valid & ~run & ~read_valid & ~lane_valid
                & (z_inflight == 7'd0) & (upd_inflight == 5'd0);

endmodule
