// ============================================================================
// muntjac_sic.sv  Muntjac-SIC top level
// ============================================================================

module muntjac_sic (
  input  logic          clk,
  input  logic          rst_n,

  // Samples
  input  logic          smp_valid,
  output logic          smp_ready,
  input  logic [191:0]  smp_data,
  input  logic          smp_last,
  input  logic          smp_slot,

  // Coefficients
  input  logic          coef_valid,
  output logic          coef_ready,
  input  logic [63:0]   coef_data,
  input  logic [8:0]    coef_addr,
  input  logic          coef_last,

  // Output
  output logic          out_valid,
  input  logic          out_ready,
  output logic [83:0]   out_data,
  output logic          out_last,

  // Register ring
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_din,
  output logic          ring_dout,
  input  logic          ring_shift,
  input  logic          ring_update,

  // TAP
  input  logic          tap_tck,
  input  logic          tap_tms,
  input  logic          tap_tdi,
  output logic          tap_tdo,
  input  logic          tap_trst_n,

  // Scan
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic core_rst_n;

  sic_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic         cfg_valid;
  logic [36:0]  cfg_data;
  logic         cfg_request;
  logic [2:0]   status;

  sic_ring u_ring (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .test_mode   (test_mode),
    .ring_din    (ring_din),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_dout   (ring_dout),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cfg_valid   (cfg_valid),
    .cfg_data    (cfg_data),
    .cfg_request (cfg_request),
    .status      (status)
  );

  // ==========================================================================
  // TAP and MBIST controller
  // ==========================================================================

  logic          mbist_start;
  logic          mbist_busy;
  logic          mbist_done;
  logic          mbist_run_end;
  logic [21:0]   mbist_fail;
  logic [175:0]  mbist_fail_addr;
  logic          flush_req;
  logic          flush_done;

  logic          ctrl_mode;
  logic          ctrl_write;
  logic          ctrl_read;
  logic [7:0]    ctrl_addr;
  logic [15:0]   ctrl_pattern;
  logic          ctrl_invert;
  logic          ctrl_clear;

  sic_tap u_tap (
    .tck             (tap_tck),
    .trst_n          (tap_trst_n),
    .tms             (tap_tms),
    .tdi             (tap_tdi),
    .tdo             (tap_tdo),
    .mbist_start     (mbist_start),
    .mbist_busy      (mbist_busy),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_fail_addr (mbist_fail_addr)
  );

  sic_mbist_ctrl u_mbist_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .mbist_start  (mbist_start),
    .flush_req    (flush_req),
    .flush_done   (flush_done),
    .bist_mode    (ctrl_mode),
    .bist_write   (ctrl_write),
    .bist_read    (ctrl_read),
    .bist_addr    (ctrl_addr),
    .bist_pattern (ctrl_pattern),
    .bist_invert  (ctrl_invert),
    .bist_clear   (ctrl_clear),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .run_end      (mbist_run_end)
  );

  // Collar broadcast register
  logic          bist_mode;
  logic          bist_write;
  logic          bist_read;
  logic [7:0]    bist_addr;
  logic [15:0]   bist_pattern;
  logic          bist_invert;
  logic          bist_clear;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_mode <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= 8'd0;
      bist_pattern <= 16'd0;
      bist_invert <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_mode <= ctrl_mode;
      bist_write <= ctrl_write;
      bist_read <= ctrl_read;
      bist_addr <= ctrl_addr;
      bist_pattern <= ctrl_pattern;
      bist_invert <= ctrl_invert;
      bist_clear <= ctrl_clear;
    end
  end

  // ==========================================================================
  // Core units
  // ==========================================================================

  logic               enable;
  logic               flush;
  logic               hold;

  logic               admit_ok;
  logic               next_bank;
  logic [6:0]         load_num_rb;
  logic               slot_block;
  logic               admit_valid;
  logic               admit_slot;
  logic               admit_bank;
  logic               sample_error;

  logic               set_arriving;
  logic               set_held;
  logic               set_full;
  logic               copy_start;
  logic               copy_bank;
  logic               copy_done;

  logic               symbol_push;
  logic [6:0]         symbol_num_rb;
  logic               symbol_full;

  logic [3:0]         ld_valid;
  logic [3:0]         ld_bank;
  logic [3:0][7:0]    ld_addr;
  logic [3:0][191:0]  ld_data;
  logic [3:0]         ld_start;
  logic [3:0]         ld_close;

  logic [3:0]         cw_valid;
  logic [3:0]         cw_bank;
  logic [3:0][6:0]    cw_addr;
  logic [3:0][63:0]   cw_data;
  logic [3:0]         cw_credit;

  logic               seq_valid;
  logic               seq_bank;
  logic               seq_first;
  logic               seq_last;
  logic               seq_out_en;
  logic               seq_clear;
  logic               seq_wh_bank;
  logic [3:0][4:0]    seq_num_rb;
  logic [1:0]         seq_qam;
  logic [7:0]         seq_step;
  logic               seq_flush;
  logic [3:0]         seq_credit;
  logic [3:0]         seq_done;
  logic [3:0]         seq_idle;

  logic [3:0]         eq_valid;
  logic [3:0][31:0]   eq_data;
  logic [3:0][1:0]    eq_credit;

  logic [3:0][4:0]    part_fail;
  logic [3:0][39:0]   part_fail_addr;
  logic [1:0]         staging_fail;
  logic [1:0][7:0]    staging_fail_addr;

  sic_dist u_dist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .smp_last     (smp_last),
    .smp_slot     (smp_slot),
    .enable       (enable),
    .flush        (flush),
    .admit_ok     (admit_ok),
    .slot_block   (slot_block),
    .set_arriving (set_arriving),
    .next_bank    (next_bank),
    .load_num_rb  (load_num_rb),
    .admit_valid  (admit_valid),
    .admit_slot   (admit_slot),
    .admit_bank   (admit_bank),
    .sample_error (sample_error),
    .ld_valid     (ld_valid),
    .ld_bank      (ld_bank),
    .ld_addr      (ld_addr),
    .ld_data      (ld_data),
    .ld_start     (ld_start),
    .ld_close     (ld_close)
  );

  sic_staging u_staging (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .enable         (enable),
    .flush          (flush),
    .hold           (hold),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .coef_addr      (coef_addr),
    .coef_last      (coef_last),
    .set_arriving   (set_arriving),
    .set_held       (set_held),
    .set_full       (set_full),
    .copy_start     (copy_start),
    .copy_bank      (copy_bank),
    .copy_done      (copy_done),
    .cw_valid       (cw_valid),
    .cw_bank        (cw_bank),
    .cw_addr        (cw_addr),
    .cw_data        (cw_data),
    .cw_credit      (cw_credit),
    .bist_mode      (bist_mode),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_invert    (bist_invert),
    .bist_clear     (bist_clear),
    .bist_fail      (staging_fail),
    .bist_fail_addr (staging_fail_addr)
  );

  sic_seq u_seq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .cfg_request   (cfg_request),
    .status        (status),
    .flush_req     (flush_req),
    .mbist_busy    (mbist_busy),
    .mbist_run_end (mbist_run_end),
    .flush_done    (flush_done),
    .enable        (enable),
    .flush         (flush),
    .hold          (hold),
    .admit_ok      (admit_ok),
    .next_bank     (next_bank),
    .load_num_rb   (load_num_rb),
    .slot_block    (slot_block),
    .admit_valid   (admit_valid),
    .admit_slot    (admit_slot),
    .admit_bank    (admit_bank),
    .sample_error  (sample_error),
    .set_full      (set_full),
    .set_held      (set_held),
    .copy_done     (copy_done),
    .copy_start    (copy_start),
    .copy_bank     (copy_bank),
    .symbol_push     (symbol_push),
    .symbol_num_rb   (symbol_num_rb),
    .symbol_full     (symbol_full),
    .seq_valid     (seq_valid),
    .seq_bank      (seq_bank),
    .seq_first     (seq_first),
    .seq_last      (seq_last),
    .seq_out_en    (seq_out_en),
    .seq_clear     (seq_clear),
    .seq_wh_bank   (seq_wh_bank),
    .seq_num_rb    (seq_num_rb),
    .seq_qam       (seq_qam),
    .seq_step      (seq_step),
    .seq_flush     (seq_flush),
    .seq_credit    (seq_credit),
    .seq_done      (seq_done),
    .seq_idle      (seq_idle)
  );

  sic_merge u_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .flush       (flush),
    .hold        (hold),
    .symbol_push   (symbol_push),
    .symbol_num_rb (symbol_num_rb),
    .symbol_full   (symbol_full),
    .eq_valid    (eq_valid),
    .eq_data     (eq_data),
    .eq_credit   (eq_credit),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_last    (out_last)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  for (genvar q = 0; q < 4; q++) begin : g_part
    sic_part u_part (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .ld_valid       (ld_valid[q]),
      .ld_bank        (ld_bank[q]),
      .ld_addr        (ld_addr[q]),
      .ld_data        (ld_data[q]),
      .ld_start       (ld_start[q]),
      .ld_close       (ld_close[q]),
      .cw_valid       (cw_valid[q]),
      .cw_bank        (cw_bank[q]),
      .cw_addr        (cw_addr[q]),
      .cw_data        (cw_data[q]),
      .cw_credit      (cw_credit[q]),
      .seq_valid      (seq_valid),
      .seq_bank       (seq_bank),
      .seq_first      (seq_first),
      .seq_last       (seq_last),
      .seq_out_en     (seq_out_en),
      .seq_clear      (seq_clear),
      .seq_wh_bank    (seq_wh_bank),
      .seq_num_rb     (seq_num_rb[q]),
      .seq_qam        (seq_qam),
      .seq_step       (seq_step),
      .seq_flush      (seq_flush),
      .seq_credit     (seq_credit[q]),
      .seq_done       (seq_done[q]),
      .seq_idle       (seq_idle[q]),
      .eq_valid       (eq_valid[q]),
      .eq_data        (eq_data[q]),
      .eq_credit      (eq_credit[q]),
      .bist_mode      (bist_mode),
      .bist_write     (bist_write),
      .bist_read      (bist_read),
      .bist_addr      (bist_addr),
      .bist_pattern   (bist_pattern),
      .bist_invert    (bist_invert),
      .bist_clear     (bist_clear),
      .bist_fail      (part_fail[q]),
      .bist_fail_addr (part_fail_addr[q]),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[4 * q +: 4]),
      .scan_out       (scan_out[4 * q +: 4])
    );
  end

  // Memory i is partition i div 5, memory i mod 5, then staging 20 and 21
  assign mbist_fail = {staging_fail, part_fail[3], part_fail[2], part_fail[1], part_fail[0]};
  assign mbist_fail_addr = {staging_fail_addr, part_fail_addr[3], part_fail_addr[2], part_fail_addr[1], part_fail_addr[0]};

endmodule
