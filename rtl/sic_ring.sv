// ============================================================================
// sic_ring.sv  Register ring and configuration transfer
// ============================================================================

module sic_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        ring_din,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_dout,
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_valid,
  output logic [36:0] cfg_data,
  input  logic        cfg_request,
  input  logic [2:0]  status
);

  // Field reset values, bits [36:0]
  localparam logic [6:0]  NUM_RB_RESET = 7'd80;
  localparam logic [1:0]  PASSES_RESET = 2'd3;
  localparam logic [1:0]  QAM_RESET    = 2'd3;
  localparam logic [7:0]  STEP_RESET   = 8'h40;
  localparam logic [36:0] CONFIG_RESET = {1'b0, 1'b0, STEP_RESET, STEP_RESET, STEP_RESET,
                                          QAM_RESET, PASSES_RESET, NUM_RB_RESET};

  // ==========================================================================
  // Ring clock domain
  // ==========================================================================

  logic ring_reset_n;

  sic_reset_sync ring_reset_sync (
    .clk        (ring_clk),
    .rst_n_pin  (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_reset_n)
  );

  // Crossings into the ring domain
  logic [2:0] status_ring;
  logic       request_ring;
  logic       acknowledge_core;
  logic       acknowledge_ring;

  // The status synchronizer runs through a ring reset, so that the first
  // load after it shows the core's flags rather than the reset value.
  sic_sync #(.WIDTH(3)) status_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (status),
    .q     (status_ring)
  );

  sic_sync request_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (cfg_request),
    .q     (request_ring)
  );

  // The acknowledge synchronizer resets to 1, so that after a ring reset no
  // transfer starts until the core has shown its acknowledge low.
  sic_sync #(.RESET_VALUE(1'b1)) acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (acknowledge_core),
    .q     (acknowledge_ring)
  );

  // Shift register
  logic [39:0] ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring <= {3'b000, CONFIG_RESET};
    end else if (ring_shift) begin
      ring <= {ring_din, ring[39:1]};
    end else begin
      ring[39:37] <= status_ring;
    end
  end

  assign ring_dout = ring[0];

  // Shadow and kept update
  logic        update_accepted;
  logic [36:0] shadow;
  logic        update_pending;
  logic        request;
  logic        transfer_idle;
  logic        transfer_start;

  assign update_accepted = ring_update & ~ring_shift;
  assign transfer_idle   = ~request & ~acknowledge_ring;
  assign transfer_start  = ring_reset_n & transfer_idle & (update_pending | request_ring);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      shadow         <= CONFIG_RESET;
      update_pending <= 1'b0;
    end else begin
      if (update_accepted) begin
        shadow         <= ring[36:0];
        update_pending <= 1'b1;
      end else if (transfer_start) begin
        update_pending <= 1'b0;
      end
    end
  end

  // Request
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
    end else if (transfer_start) begin
      request <= 1'b1;
    end else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  // Held data is never reset, so that a transfer cut by either reset is
  // taken whole or not at all.
  logic [36:0] held;

  always_ff @(posedge ring_clk) begin
    if (transfer_start) begin
      held <= shadow;
    end
  end

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  logic request_core;
  logic ring_running_core;
  logic capture;

  sic_sync request_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  // The raw ring reset pin blocks the capture. Until the ring's own reset
  // synchronizer has taken hold, its request and held data can be left over
  // from power-up, and a core reset is shorter than that delay.
  sic_sync ring_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_running_core)
  );

  assign capture = rst_n & ring_running_core & request_core & ~acknowledge_core;

  // Acknowledge and valid pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_core <= 1'b0;
      cfg_valid        <= 1'b0;
    end else begin
      if (capture) begin
        acknowledge_core <= 1'b1;
      end else if (!request_core) begin
        acknowledge_core <= 1'b0;
      end
      cfg_valid <= capture;
    end
  end

  // Captured configuration
  always_ff @(posedge clk) begin
    if (capture) begin
      cfg_data <= held;
    end
  end

endmodule
