// ============================================================================
// sic_datapath.sv  Arithmetic core of one partition
// ============================================================================

module sic_datapath #(
  parameter int LANES = 2,
  parameter int TAG_W = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Issue stream
  input  logic                 in_valid,
  input  logic                 in_rb_first,
  input  logic                 in_sub_last,
  input  logic                 in_rb_last,
  input  logic [1:0]           in_port_base,
  input  logic [LANES*48-1:0]  in_data,
  input  logic [4*32-1:0]      in_w,
  input  logic [4*32-1:0]      in_h,
  input  logic [4*40-1:0]      in_c,
  input  logic [1:0]           in_qam,
  input  logic [7:0]           in_step,
  input  logic                 in_out_en,
  input  logic [TAG_W-1:0]     in_tag,

  // Results
  output logic                 z_valid,
  output logic [31:0]          z_data,
  output logic                 upd_valid,
  output logic [TAG_W-1:0]     upd_tag,
  output logic [4*40-1:0]      upd_c
);

  // Cycles per subcarrier
  localparam int DEPTH = 4 / LANES;

  // Issue of the last port of a subcarrier to z_valid, and last cycle of an
  // RB to upd_valid
  localparam int Z_LATENCY   = 11;
  localparam int UPD_LATENCY = DEPTH + 28;

  // Stage of each step, in cycles after the issue cycle of a port
  localparam int COMBINING_STAGE    = 5;
  localparam int SUM_STAGE          = 7;
  localparam int SLICER_STAGE       = Z_LATENCY - 1;
  localparam int REGENERATION_STAGE = DEPTH + SLICER_STAGE;
  localparam int RESTART_STAGE      = REGENERATION_STAGE + 5;
  localparam int SNAPSHOT_STAGE     = UPD_LATENCY - 11;

  // ==========================================================================
  // Issue flags
  // ==========================================================================

  // Each flag is qualified by in_valid and shifts one stage a cycle, so
  // bit k of a pipe belongs to the port issued k cycles earlier.
  logic in_first_subcarrier;
  logic first_subcarrier_open;

  assign in_first_subcarrier = in_rb_first | first_subcarrier_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_subcarrier_open <= 1'b0;
    end else if (in_valid) begin
      first_subcarrier_open <= in_first_subcarrier & ~in_sub_last;
    end
  end

  logic issue_rb_first;
  logic issue_rb_last;
  logic issue_sub_first;
  logic issue_sub_last;
  logic issue_first_subcarrier;

  assign issue_rb_first         = in_valid & in_rb_first;
  assign issue_rb_last          = in_valid & in_rb_last;
  assign issue_sub_first        = in_valid & (in_port_base == 2'd0);
  assign issue_sub_last         = in_valid & in_sub_last;
  assign issue_first_subcarrier = in_valid & in_first_subcarrier;

  logic [SNAPSHOT_STAGE:1] rb_first_pipe;
  logic [SNAPSHOT_STAGE:1] rb_last_pipe;
  logic [SNAPSHOT_STAGE:1] sub_first_pipe;
  logic [SNAPSHOT_STAGE:1] sub_last_pipe;
  logic [SNAPSHOT_STAGE:1] first_subcarrier_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_first_pipe         <= '0;
      rb_last_pipe          <= '0;
      sub_first_pipe        <= '0;
      sub_last_pipe         <= '0;
      first_subcarrier_pipe <= '0;
    end else begin
      rb_first_pipe         <= {rb_first_pipe[SNAPSHOT_STAGE-1:1], issue_rb_first};
      rb_last_pipe          <= {rb_last_pipe[SNAPSHOT_STAGE-1:1], issue_rb_last};
      sub_first_pipe        <= {sub_first_pipe[SNAPSHOT_STAGE-1:1], issue_sub_first};
      sub_last_pipe         <= {sub_last_pipe[SNAPSHOT_STAGE-1:1], issue_sub_last};
      first_subcarrier_pipe <= {first_subcarrier_pipe[SNAPSHOT_STAGE-1:1], issue_first_subcarrier};
    end
  end

  // Port base of each stage
  logic [1:0] base [1:REGENERATION_STAGE-1];

  always_ff @(posedge clk) begin
    base[1] <= in_port_base;
    for (int stage = 2; stage < REGENERATION_STAGE; stage++) begin
      base[stage] <= base[stage-1];
    end
  end

  // ==========================================================================
  // RB context
  // ==========================================================================

  logic [4*32-1:0]  rb_w;
  logic [4*32-1:0]  rb_h;
  logic [4*40-1:0]  rb_c;
  logic [1:0]       rb_qam;
  logic [7:0]       rb_step;
  logic             rb_out_en;
  logic [TAG_W-1:0] rb_tag;

  always_ff @(posedge clk) begin
    if (issue_rb_first) begin
      rb_w      <= in_w;
      rb_h      <= in_h;
      rb_c      <= in_c;
      rb_qam    <= in_qam;
      rb_step   <= in_step;
      rb_out_en <= in_out_en;
      rb_tag    <= in_tag;
    end
  end

  // Each copy is loaded as the first port of the RB reaches the stage before
  // its use, so an RB issued right behind never overwrites a value that the
  // last ports of this RB still need.
  logic [4*32-1:0] combining_w;
  logic [1:0]      slicer_qam;
  logic            slicer_out_en;
  logic [4*32-1:0] regeneration_h;

  always_ff @(posedge clk) begin
    if (rb_first_pipe[COMBINING_STAGE-2]) begin
      combining_w <= rb_w;
    end
    if (rb_first_pipe[SLICER_STAGE-1]) begin
      slicer_qam    <= rb_qam;
      slicer_out_en <= rb_out_en;
    end
    if (rb_first_pipe[REGENERATION_STAGE-2]) begin
      regeneration_h <= rb_h;
    end
  end

  // The update takes its own copy at its start, which is before an RB
  // issued right behind reaches its last cycle.
  logic [4*40-1:0]  update_c;
  logic [7:0]       update_step;
  logic [TAG_W-1:0] update_tag;

  always_ff @(posedge clk) begin
    if (issue_rb_last) begin
      update_c    <= rb_c;
      update_step <= rb_step;
      update_tag  <= rb_tag;
    end
  end

  // ==========================================================================
  // Issue register
  // ==========================================================================

  logic [LANES*48-1:0] sample;

  always_ff @(posedge clk) begin
    sample <= in_data;
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES*66-1:0]       combined_re;
  logic [LANES*66-1:0]       combined_im;
  logic [LANES*DEPTH*60-1:0] correlation;
  logic [4:0]                x_level_re;
  logic [4:0]                x_level_im;
  logic [1:0]                x_qam;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // Lane l carries port base + l, and the base is a multiple of LANES
    logic [1:0] issue_port;
    logic [1:0] combining_port;
    logic [1:0] regeneration_port;

    assign issue_port        = (in_port_base & 2'(~(LANES - 1))) | 2'(lane);
    assign combining_port    = (base[COMBINING_STAGE-1] & 2'(~(LANES - 1))) | 2'(lane);
    assign regeneration_port = (base[REGENERATION_STAGE-1] & 2'(~(LANES - 1))) | 2'(lane);

    // Coefficients of the port, selected one cycle ahead of their stage.
    // In the first cycle of an RB, c16 = c >>> 4 comes straight from in_c.
    logic [31:0] issue_c16;
    logic [31:0] leakage;
    logic [31:0] weight;
    logic [31:0] channel;

    assign issue_c16 = in_rb_first ? {in_c[40*issue_port+24 +: 16], in_c[40*issue_port+4 +: 16]}
                                   : {rb_c[40*issue_port+24 +: 16], rb_c[40*issue_port+4 +: 16]};

    always_ff @(posedge clk) begin
      leakage <= issue_c16;
      weight  <= combining_w[32*combining_port +: 32];
      channel <= regeneration_h[32*regeneration_port +: 32];
    end

    logic [1:0][32:0]       lane_re;
    logic [1:0][32:0]       lane_im;
    logic [DEPTH-1:0][59:0] lane_correlation;

    sic_lane #(
      .DEPTH              (DEPTH),
      .REGENERATION_STAGE (REGENERATION_STAGE)
    ) u_lane (
      .clk         (clk),
      .sample      (sample[48*lane +: 48]),
      .leakage     (leakage),
      .weight      (weight),
      .combined_re (lane_re),
      .combined_im (lane_im),
      .channel     (channel),
      .level_re    (x_level_re),
      .level_im    (x_level_im),
      .qam         (x_qam),
      .restart     (first_subcarrier_pipe[RESTART_STAGE]),
      .correlation (lane_correlation)
    );

    assign combined_re[66*lane +: 66]             = lane_re;
    assign combined_im[66*lane +: 66]             = lane_im;
    assign correlation[60*DEPTH*lane +: 60*DEPTH] = lane_correlation;
  end

  // ==========================================================================
  // Port sum
  // ==========================================================================

  // Kept in carry-save form until the last port. The first port starts
  // from the rounding constant of rnd(., 14).
  logic [1:0][32:0] z_carry_save_re;
  logic [1:0][32:0] z_carry_save_im;
  logic [1:0][32:0] z_start_re;
  logic [1:0][32:0] z_start_im;

  assign z_start_re = sub_first_pipe[SUM_STAGE] ? {33'd0, 33'h2000} : z_carry_save_re;
  assign z_start_im = sub_first_pipe[SUM_STAGE] ? {33'd0, 33'h2000} : z_carry_save_im;

  logic [2*LANES+1:0][32:0] sum_operand_re;
  logic [2*LANES+1:0][32:0] sum_operand_im;
  logic [1:0][32:0]         sum_reduced_re;
  logic [1:0][32:0]         sum_reduced_im;

  assign sum_operand_re = {z_start_re, combined_re};
  assign sum_operand_im = {z_start_im, combined_im};

  sic_csa_tree #(.COUNT(2 * LANES + 2), .WIDTH(33), .OUTPUTS(2)) u_sum_re (
    .operand (sum_operand_re),
    .result  (sum_reduced_re)
  );

  sic_csa_tree #(.COUNT(2 * LANES + 2), .WIDTH(33), .OUTPUTS(2)) u_sum_im (
    .operand (sum_operand_im),
    .result  (sum_reduced_im)
  );

  always_ff @(posedge clk) begin
    z_carry_save_re <= sum_reduced_re;
    z_carry_save_im <= sum_reduced_im;
  end

  logic [32:14] z_total_re;
  logic [32:14] z_total_im;

  sic_adder #(.WIDTH(33), .SPLIT(17), .DROP(14)) u_z_re (
    .clk (clk),
    .a   (z_carry_save_re[0]),
    .b   (z_carry_save_re[1]),
    .sum (z_total_re)
  );

  sic_adder #(.WIDTH(33), .SPLIT(17), .DROP(14)) u_z_im (
    .clk (clk),
    .a   (z_carry_save_im[0]),
    .b   (z_carry_save_im[1]),
    .sum (z_total_im)
  );

  logic [18:0] z_rounded_re;
  logic [18:0] z_rounded_im;

  always_ff @(posedge clk) begin
    z_rounded_re <= z_total_re;
    z_rounded_im <= z_total_im;
  end

  // ==========================================================================
  // Output and decision
  // ==========================================================================

  logic [15:0] z_re;
  logic [15:0] z_im;
  logic [4:0]  level_re;
  logic [4:0]  level_im;

  sic_slicer u_slicer (
    .rounded_re (z_rounded_re),
    .rounded_im (z_rounded_im),
    .qam        (slicer_qam),
    .z_re       (z_re),
    .z_im       (z_im),
    .level_re   (level_re),
    .level_im   (level_im)
  );

  logic z_complete;

  assign z_complete = sub_last_pipe[SLICER_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= z_complete & slicer_out_en;
    end
  end

  always_ff @(posedge clk) begin
    z_data <= {z_im, z_re};
  end

  // The decision is held while the ports of its subcarrier are regenerated
  always_ff @(posedge clk) begin
    if (z_complete) begin
      x_level_re <= level_re;
      x_level_im <= level_im;
      x_qam      <= slicer_qam;
    end
  end

  // ==========================================================================
  // Update
  // ==========================================================================

  // Element 2p + q belongs to port p, which lane p mod LANES holds p / LANES
  // entries behind its newest
  logic [7:0][29:0] final_correlation;

  for (genvar port = 0; port < 4; port++) begin : g_final
    localparam int LANE  = port % LANES;
    localparam int ENTRY = DEPTH - 1 - port / LANES;

    assign final_correlation[2*port]   = correlation[60*(DEPTH*LANE+ENTRY) +: 30];
    assign final_correlation[2*port+1] = correlation[60*(DEPTH*LANE+ENTRY)+30 +: 30];
  end

  sic_update #(.TAG_W(TAG_W)) u_update (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (rb_last_pipe[SNAPSHOT_STAGE]),
    .correlation (final_correlation),
    .leakage     (update_c),
    .step        (update_step),
    .tag         (update_tag),
    .upd_valid   (upd_valid),
    .upd_tag     (upd_tag),
    .upd_c       (upd_c)
  );

endmodule
