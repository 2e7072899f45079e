// ============================================================================
// sic_tap.sv  IEEE 1149.1 TAP with MBIST registers
// ============================================================================

module sic_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         mbist_start,
  input  logic         mbist_busy,
  input  logic         mbist_done,
  input  logic [21:0]  mbist_fail,
  input  logic [175:0] mbist_fail_addr
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // Instruction codes
  localparam logic [3:0] IR_CAPTURE            = 4'b0001;
  localparam logic [3:0] INSTR_MBIST_CTRL      = 4'b0100;
  localparam logic [3:0] INSTR_MBIST_STATUS    = 4'b0101;
  localparam logic [3:0] INSTR_MBIST_FAIL_ADDR = 4'b0110;
  localparam logic [3:0] INSTR_BYPASS          = 4'b1111;

  // ==========================================================================
  // Controller
  // ==========================================================================

  tap_state_t state;
  tap_state_t next_tms_high;
  tap_state_t next_tms_low;

  // Successor states for TMS high and TMS low
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: begin next_tms_high = TEST_LOGIC_RESET; next_tms_low = RUN_TEST_IDLE;  end
      RUN_TEST_IDLE:    begin next_tms_high = SELECT_DR_SCAN;   next_tms_low = RUN_TEST_IDLE;  end
      SELECT_DR_SCAN:   begin next_tms_high = SELECT_IR_SCAN;   next_tms_low = CAPTURE_DR;     end
      CAPTURE_DR:       begin next_tms_high = EXIT1_DR;         next_tms_low = SHIFT_DR;       end
      SHIFT_DR:         begin next_tms_high = EXIT1_DR;         next_tms_low = SHIFT_DR;       end
      EXIT1_DR:         begin next_tms_high = UPDATE_DR;        next_tms_low = PAUSE_DR;       end
      PAUSE_DR:         begin next_tms_high = EXIT2_DR;         next_tms_low = PAUSE_DR;       end
      EXIT2_DR:         begin next_tms_high = UPDATE_DR;        next_tms_low = SHIFT_DR;       end
      UPDATE_DR:        begin next_tms_high = SELECT_DR_SCAN;   next_tms_low = RUN_TEST_IDLE;  end
      SELECT_IR_SCAN:   begin next_tms_high = TEST_LOGIC_RESET; next_tms_low = CAPTURE_IR;     end
      CAPTURE_IR:       begin next_tms_high = EXIT1_IR;         next_tms_low = SHIFT_IR;       end
      SHIFT_IR:         begin next_tms_high = EXIT1_IR;         next_tms_low = SHIFT_IR;       end
      EXIT1_IR:         begin next_tms_high = UPDATE_IR;        next_tms_low = PAUSE_IR;       end
      PAUSE_IR:         begin next_tms_high = EXIT2_IR;         next_tms_low = PAUSE_IR;       end
      EXIT2_IR:         begin next_tms_high = UPDATE_IR;        next_tms_low = SHIFT_IR;       end
      UPDATE_IR:        begin next_tms_high = SELECT_DR_SCAN;   next_tms_low = RUN_TEST_IDLE;  end
      default:          begin next_tms_high = TEST_LOGIC_RESET; next_tms_low = TEST_LOGIC_RESET; end
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else if (tms) begin
      state <= next_tms_high;
    end else begin
      state <= next_tms_low;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The parallel registers change on the falling edge of TCK in their Update
  // state, as IEEE 1149.1 requires, half a cycle ahead of the next rising edge.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= INSTR_BYPASS;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= INSTR_BYPASS;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // Decode, unlisted codes select BYPASS
  logic select_control;
  logic select_status;
  logic select_fail_address;
  logic select_bypass;

  assign select_control      = (ir == INSTR_MBIST_CTRL);
  assign select_status       = (ir == INSTR_MBIST_STATUS);
  assign select_fail_address = (ir == INSTR_MBIST_FAIL_ADDR);
  assign select_bypass       = ~select_control & ~select_status & ~select_fail_address;

  // ==========================================================================
  // MBIST status inputs
  // ==========================================================================

  logic busy_tck;
  logic done_tck;

  sic_sync busy_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_busy),
    .q     (busy_tck)
  );

  sic_sync done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_done),
    .q     (done_tck)
  );

  // Fail flags and addresses are held from a run's end until the next run
  // clears them after DONE has fallen. They are captured under the
  // synchronized DONE and read as zero otherwise.
  logic [21:0]  fails_valid;
  logic [24:0]  status_word;
  logic [175:0] address_word;

  assign fails_valid = done_tck ? mbist_fail : 22'd0;
  assign status_word = {fails_valid, |fails_valid, done_tck, busy_tck};

  always_comb begin
    for (int i = 0; i < 22; i++) begin
      address_word[8*i +: 8] = fails_valid[i] ? mbist_fail_addr[8*i +: 8] : 8'd0;
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // One shift register serves every data register. Bit 0 feeds TDO, and TDI
  // enters at the last bit of the selected register.
  logic [175:0] data;
  logic [175:0] data_shifted;
  logic [1:0]   control;

  always_comb begin
    data_shifted = {tdi, data[175:1]};
    if (select_status) begin
      data_shifted[24] = tdi;
    end
    if (select_control) begin
      data_shifted[1] = tdi;
    end
    if (select_bypass) begin
      data_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_control) begin
        data[1:0] <= control;
      end else if (select_status) begin
        data[24:0] <= status_word;
      end else if (select_fail_address) begin
        data <= address_word;
      end else begin
        data[0] <= 1'b0;
      end
    end else if (state == SHIFT_DR) begin
      data <= data_shifted;
    end
  end

  // MBIST_CTRL, bit 0 START and bit 1 HOLD
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      control <= 2'b00;
    end else if (state == UPDATE_DR && select_control) begin
      control <= data[1:0];
    end
  end

  assign mbist_start = control[0];

  // ==========================================================================
  // Test data out
  // ==========================================================================

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
