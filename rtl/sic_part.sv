// ============================================================================
// sic_part.sv  Hardened partition of the canceller
// ============================================================================

module sic_part #(
  parameter int LANES = sic_pkg::LANES,
  parameter int EQ_CREDITS = 36
) (
  input  logic          clk,
  input  logic          rst_n,

  // Sample load
  input  logic          ld_valid,
  input  logic          ld_bank,
  input  logic [7:0]    ld_addr,
  input  logic [191:0]  ld_data,
  input  logic          ld_start,
  input  logic          ld_close,

  // Coefficient write
  input  logic          cw_valid,
  input  logic          cw_bank,
  input  logic [6:0]    cw_addr,
  input  logic [63:0]   cw_data,
  output logic          cw_credit,

  // Sequencer commands
  input  logic          seq_valid,
  input  logic          seq_bank,
  input  logic          seq_first,
  input  logic          seq_last,
  input  logic          seq_out_en,
  input  logic          seq_clear,
  input  logic          seq_wh_bank,
  input  logic [4:0]    seq_num_rb,
  input  logic [1:0]    seq_qam,
  input  logic [7:0]    seq_step,
  input  logic          seq_flush,
  output logic          seq_credit,
  output logic          seq_done,
  output logic          seq_idle,

  // Equalized output
  output logic          eq_valid,
  output logic [31:0]   eq_data,
  input  logic [1:0]    eq_credit,

  // MBIST collars
  input  logic          bist_mode,
  input  logic          bist_write,
  input  logic          bist_read,
  input  logic [7:0]    bist_addr,
  input  logic [15:0]   bist_pattern,
  input  logic          bist_invert,
  input  logic          bist_clear,
  output logic [4:0]    bist_fail,
  output logic [39:0]   bist_fail_addr,

  // Scan
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  // Any other lane count names a module that does not exist, so elaboration
  // stops with the reason in the error message.
  if (LANES != 1 && LANES != 2) begin : lane_check
    sic_part_lanes_must_be_1_or_2 unsupported_lanes ();
  end

  // ==========================================================================
  // Edge registers
  // ==========================================================================

  logic          reset_n;

  logic          ld_valid_q;
  logic          ld_bank_q;
  logic [7:0]    ld_addr_q;
  logic [191:0]  ld_data_q;
  logic          ld_start_q;
  logic          ld_close_q;

  logic          cw_valid_q;
  logic          cw_bank_q;
  logic [6:0]    cw_addr_q;
  logic [63:0]   cw_data_q;

  logic          seq_valid_q;
  logic          seq_bank_q;
  logic          seq_first_q;
  logic          seq_last_q;
  logic          seq_out_en_q;
  logic          seq_clear_q;
  logic          seq_wh_bank_q;
  logic [4:0]    seq_num_rb_q;
  logic [1:0]    seq_qam_q;
  logic [7:0]    seq_step_q;
  logic          flush;

  logic [1:0]    eq_credit_q;

  logic          bist_mode_q;
  logic          bist_write_q;
  logic          bist_read_q;
  logic [7:0]    bist_addr_q;
  logic [15:0]   bist_pattern_q;
  logic          bist_invert_q;
  logic          bist_clear_q;

  // The reset pin is registered once, like every other input.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ld_valid_q <= 1'b0;
      ld_start_q <= 1'b0;
      ld_close_q <= 1'b0;
      cw_valid_q <= 1'b0;
      seq_valid_q <= 1'b0;
      flush <= 1'b0;
      eq_credit_q <= 2'd0;
      bist_mode_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      ld_valid_q <= ld_valid;
      ld_start_q <= ld_start;
      ld_close_q <= ld_close;
      cw_valid_q <= cw_valid;
      seq_valid_q <= seq_valid;
      flush <= seq_flush;
      eq_credit_q <= eq_credit;
      bist_mode_q <= bist_mode;
      bist_write_q <= bist_write;
      bist_read_q <= bist_read;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    ld_bank_q <= ld_bank;
    ld_addr_q <= ld_addr;
    ld_data_q <= ld_data;
    cw_bank_q <= cw_bank;
    cw_addr_q <= cw_addr;
    cw_data_q <= cw_data;
    seq_bank_q <= seq_bank;
    seq_first_q <= seq_first;
    seq_last_q <= seq_last;
    seq_out_en_q <= seq_out_en;
    seq_clear_q <= seq_clear;
    seq_wh_bank_q <= seq_wh_bank;
    seq_num_rb_q <= seq_num_rb;
    seq_qam_q <= seq_qam;
    seq_step_q <= seq_step;
    bist_addr_q <= bist_addr;
    bist_pattern_q <= bist_pattern;
    bist_invert_q <= bist_invert;
  end

  // ==========================================================================
  // Sample load
  // ==========================================================================

  logic [3:0]           buffer_read;
  logic [7:0]           buffer_read_addr;
  logic [3:0][127:0]    buffer_read_data;
  logic [3:0]           buffer_write;
  logic [1:0][7:0]      buffer_write_addr;
  logic [1:0][95:0]     buffer_write_data;
  logic [1:0][7:0]      ready_count;
  logic [1:0][7:0]      limit;
  logic                 loader_idle;

  sic_loader #(
    .LANES (LANES)
  ) loader (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_en      (scan_en),
    .flush        (flush),
    .ld_valid     (ld_valid_q),
    .ld_bank      (ld_bank_q),
    .ld_addr      (ld_addr_q),
    .ld_data      (ld_data_q),
    .ld_start     (ld_start_q),
    .ld_close     (ld_close_q),
    .read_enable  (buffer_read),
    .write_enable (buffer_write),
    .write_addr   (buffer_write_addr),
    .write_data   (buffer_write_data),
    .ready_count  (ready_count),
    .limit        (limit),
    .idle         (loader_idle)
  );

  // ==========================================================================
  // Pass control
  // ==========================================================================

  logic                  command_taken;
  logic                  pass_done;
  logic                  pass_idle;
  logic                  prefetch_start;
  logic [4:0]            prefetch_rb;
  logic                  prefetch_wh_bank;
  logic                  prefetch_release;
  logic                  prefetch_empty;
  logic                  prefetch_full;
  logic                  leak_clear;
  logic                  update_written;
  logic [4:0]            update_written_rb;

  logic                  lane_valid;
  logic                  lane_rb_first;
  logic                  lane_sub_last;
  logic                  lane_rb_last;
  logic [1:0]            lane_port_base;
  logic [LANES*48-1:0]   lane_data;
  logic [1:0]            lane_qam;
  logic [7:0]            lane_step;
  logic                  lane_out_en;
  logic [4:0]            lane_tag;
  logic                  z_valid;
  logic [31:0]           z_data;
  logic                  z_keep;
  logic                  upd_valid;
  logic [4:0]            upd_tag;
  logic [4*40-1:0]       upd_c;
  logic                  upd_keep;

  sic_pass_ctrl #(
    .LANES      (LANES),
    .EQ_CREDITS (EQ_CREDITS)
  ) pass_ctrl (
    .clk               (clk),
    .rst_n             (reset_n),
    .flush             (flush),
    .seq_valid         (seq_valid_q),
    .seq_bank          (seq_bank_q),
    .seq_first         (seq_first_q),
    .seq_last          (seq_last_q),
    .seq_out_en        (seq_out_en_q),
    .seq_clear         (seq_clear_q),
    .seq_wh_bank       (seq_wh_bank_q),
    .seq_num_rb        (seq_num_rb_q),
    .seq_qam           (seq_qam_q),
    .seq_step          (seq_step_q),
    .command_taken     (command_taken),
    .pass_done         (pass_done),
    .idle              (pass_idle),
    .eq_credit         (eq_credit_q),
    .ready_count       (ready_count),
    .limit             (limit),
    .read_enable       (buffer_read),
    .read_addr         (buffer_read_addr),
    .read_data         (buffer_read_data),
    .prefetch_start    (prefetch_start),
    .prefetch_rb       (prefetch_rb),
    .prefetch_wh_bank  (prefetch_wh_bank),
    .prefetch_release  (prefetch_release),
    .prefetch_empty    (prefetch_empty),
    .prefetch_full     (prefetch_full),
    .leak_clear        (leak_clear),
    .update_written    (update_written),
    .update_written_rb (update_written_rb),
    .lane_valid        (lane_valid),
    .lane_rb_first     (lane_rb_first),
    .lane_sub_last     (lane_sub_last),
    .lane_rb_last      (lane_rb_last),
    .lane_port_base    (lane_port_base),
    .lane_data         (lane_data),
    .lane_qam          (lane_qam),
    .lane_step         (lane_step),
    .lane_out_en       (lane_out_en),
    .lane_tag          (lane_tag),
    .z_valid           (z_valid),
    .upd_valid         (upd_valid),
    .z_keep            (z_keep),
    .upd_keep          (upd_keep)
  );

  // ==========================================================================
  // Coefficient memory schedule
  // ==========================================================================

  logic                  cw_written;
  logic                  coef_idle;
  logic [4*32-1:0]       coef_w;
  logic [4*32-1:0]       coef_h;
  logic [4*40-1:0]       coef_c;
  logic                  coef_read;
  logic [7:0]            coef_read_addr;
  logic [63:0]           coef_read_data;
  logic                  coef_write;
  logic [7:0]            coef_write_addr;
  logic [63:0]           coef_write_data;

  sic_coef_ctrl coef_ctrl (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_en           (scan_en),
    .flush             (flush),
    .cw_valid          (cw_valid_q),
    .cw_bank           (cw_bank_q),
    .cw_addr           (cw_addr_q),
    .cw_data           (cw_data_q),
    .cw_written        (cw_written),
    .prefetch_start    (prefetch_start),
    .prefetch_rb       (prefetch_rb),
    .prefetch_wh_bank  (prefetch_wh_bank),
    .prefetch_release  (prefetch_release),
    .prefetch_empty    (prefetch_empty),
    .prefetch_full     (prefetch_full),
    .coef_w            (coef_w),
    .coef_h            (coef_h),
    .coef_c            (coef_c),
    .leak_clear        (leak_clear),
    .update_valid      (upd_keep),
    .update_rb         (upd_tag),
    .update_c          (upd_c),
    .update_written    (update_written),
    .update_written_rb (update_written_rb),
    .mem_rd_en         (coef_read),
    .mem_rd_addr       (coef_read_addr),
    .mem_rd_data       (coef_read_data),
    .mem_wr_en         (coef_write),
    .mem_wr_addr       (coef_write_addr),
    .mem_wr_data       (coef_write_data),
    .idle              (coef_idle)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  sic_datapath #(
    .LANES (LANES),
    .TAG_W (5)
  ) datapath (
    .clk          (clk),
    .rst_n        (reset_n),
    .in_valid     (lane_valid),
    .in_rb_first  (lane_rb_first),
    .in_sub_last  (lane_sub_last),
    .in_rb_last   (lane_rb_last),
    .in_port_base (lane_port_base),
    .in_data      (lane_data),
    .in_w         (coef_w),
    .in_h         (coef_h),
    .in_c         (coef_c),
    .in_qam       (lane_qam),
    .in_step      (lane_step),
    .in_out_en    (lane_out_en),
    .in_tag       (lane_tag),
    .z_valid      (z_valid),
    .z_data       (z_data),
    .upd_valid    (upd_valid),
    .upd_tag      (upd_tag),
    .upd_c        (upd_c)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [4:0]        memory_fail;
  logic [4:0][7:0]   memory_fail_addr;

  // Memory m is 2 x bank + half, and macro A holds ports 0 and 1.
  for (genvar m = 0; m < 4; m++) begin : buffer
    sic_sram_256x128 sram (
      .clk            (clk),
      .rst_n          (reset_n),
      .rd_en          (buffer_read[m]),
      .rd_addr        (buffer_read_addr),
      .rd_data        (buffer_read_data[m]),
      .wr_en          (buffer_write[m]),
      .wr_addr        (buffer_write_addr[m % 2]),
      .wr_data        ({32'd0, buffer_write_data[m % 2]}),
      .bist_mode      (bist_mode_q),
      .bist_write     (bist_write_q),
      .bist_read      (bist_read_q),
      .bist_addr      (bist_addr_q),
      .bist_pattern   (bist_pattern_q),
      .bist_invert    (bist_invert_q),
      .bist_clear     (bist_clear_q),
      .bist_fail      (memory_fail[m]),
      .bist_fail_addr (memory_fail_addr[m])
    );
  end

  sic_sram_256x64 coef_sram (
    .clk            (clk),
    .rst_n          (reset_n),
    .rd_en          (coef_read),
    .rd_addr        (coef_read_addr),
    .rd_data        (coef_read_data),
    .wr_en          (coef_write),
    .wr_addr        (coef_write_addr),
    .wr_data        (coef_write_data),
    .bist_mode      (bist_mode_q),
    .bist_write     (bist_write_q),
    .bist_read      (bist_read_q),
    .bist_addr      (bist_addr_q),
    .bist_pattern   (bist_pattern_q),
    .bist_invert    (bist_invert_q),
    .bist_clear     (bist_clear_q),
    .bist_fail      (memory_fail[4]),
    .bist_fail_addr (memory_fail_addr[4])
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cw_credit <= 1'b0;
      seq_credit <= 1'b0;
      seq_done <= 1'b0;
      seq_idle <= 1'b1;
      eq_valid <= 1'b0;
    end else begin
      cw_credit <= cw_written;
      seq_credit <= command_taken;
      seq_done <= pass_done;
      seq_idle <= pass_idle & coef_idle & loader_idle & ~ld_valid_q & ~cw_valid_q & ~seq_valid_q;
      eq_valid <= z_keep & ~flush;
    end
  end

  // Held through a core reset like the collars' flags they copy
  always_ff @(posedge clk) begin
    bist_fail <= memory_fail;
    bist_fail_addr <= memory_fail_addr;
  end

  always_ff @(posedge clk) begin
    eq_data <= z_data;
  end

  // Scan chains are stitched in the flow.
  assign scan_out = 4'd0;

endmodule
