// ============================================================================
// sic_xprop_tb.sv  Four-state reset check with a short case
// ============================================================================

`timescale 1ns / 1ps

module sic_xprop_tb;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic          clk;
  logic          rst_n;
  logic          smp_valid;
  logic          smp_ready;
  logic [191:0]  smp_data;
  logic          smp_last;
  logic          smp_slot;
  logic          coef_valid;
  logic          coef_ready;
  logic [63:0]   coef_data;
  logic [8:0]    coef_addr;
  logic          coef_last;
  logic          out_valid;
  logic          out_ready;
  logic [83:0]   out_data;
  logic          out_last;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          ring_din;
  logic          ring_dout;
  logic          ring_shift;
  logic          ring_update;
  logic          tap_tck = 1'b0;
  logic          tap_tms;
  logic          tap_tdi;
  logic          tap_tdo;
  logic          tap_trst_n;
  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  muntjac_sic dut (.*);

  // ==========================================================================
  // Clocks and errors
  // ==========================================================================

  localparam int    ERROR_LIMIT  = 20;
  localparam int    CYCLE_LIMIT  = 60000;
  localparam logic [39:0] RING_CHECK = 40'h0ce13adb87;

  int      errors     = 0;
  bit      checking   = 1'b0;
  longint  cycle      = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = 1'b1;
      #0.5 clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #2.9;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %s (at %0.1f ns)", message, $realtime);
    if (errors >= ERROR_LIMIT)
      finish();
  endtask

  task automatic finish();
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL: %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Control outputs known after reset

  // ==========================================================================

  always @(negedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("run still going after %0d cycles", CYCLE_LIMIT));
      finish();
    end
    if (checking) begin
      if ((^{smp_ready, coef_ready, out_valid, out_last, ring_dout, tap_tdo}) === 1'bx)
        fail($sformatf("control output unknown: smp_ready %b coef_ready %b out_valid %b out_last %b ring_dout %b tap_tdo %b",
                       smp_ready, coef_ready, out_valid, out_last, ring_dout, tap_tdo));
      if (out_valid === 1'b1 && (^out_data) === 1'bx)
        fail($sformatf("out_data unknown in a valid beat: %h", out_data));
    end
  end

  // ==========================================================================
  // Test logic idle
  // ==========================================================================

  task automatic expect_idle();
    if (dut.u_tap.state !== 4'd0)
      fail($sformatf("TAP state %b, expected Test-Logic-Reset", dut.u_tap.state));
    if (dut.u_tap.ir !== 4'b1111)
      fail($sformatf("TAP instruction %b, expected BYPASS", dut.u_tap.ir));
    if (dut.u_tap.mbist_start !== 1'b0)
      fail($sformatf("MBIST start %b", dut.u_tap.mbist_start));
    if (dut.u_mbist_ctrl.state !== 3'd0 || dut.u_mbist_ctrl.busy !== 1'b0 || dut.u_mbist_ctrl.bist_mode !== 1'b0)
      fail($sformatf("MBIST controller state %b busy %b bist_mode %b, expected idle", dut.u_mbist_ctrl.state,
                     dut.u_mbist_ctrl.busy, dut.u_mbist_ctrl.bist_mode));
    if ({dut.g_part[0].u_part.buffer[0].sram.bist_mode, dut.g_part[0].u_part.buffer[1].sram.bist_mode,
         dut.g_part[0].u_part.buffer[2].sram.bist_mode, dut.g_part[0].u_part.buffer[3].sram.bist_mode,
         dut.g_part[0].u_part.coef_sram.bist_mode,
         dut.g_part[1].u_part.buffer[0].sram.bist_mode, dut.g_part[1].u_part.buffer[1].sram.bist_mode,
         dut.g_part[1].u_part.buffer[2].sram.bist_mode, dut.g_part[1].u_part.buffer[3].sram.bist_mode,
         dut.g_part[1].u_part.coef_sram.bist_mode,
         dut.g_part[2].u_part.buffer[0].sram.bist_mode, dut.g_part[2].u_part.buffer[1].sram.bist_mode,
         dut.g_part[2].u_part.buffer[2].sram.bist_mode, dut.g_part[2].u_part.buffer[3].sram.bist_mode,
         dut.g_part[2].u_part.coef_sram.bist_mode,
         dut.g_part[3].u_part.buffer[0].sram.bist_mode, dut.g_part[3].u_part.buffer[1].sram.bist_mode,
         dut.g_part[3].u_part.buffer[2].sram.bist_mode, dut.g_part[3].u_part.buffer[3].sram.bist_mode,
         dut.g_part[3].u_part.coef_sram.bist_mode,
         dut.u_staging.g_macro[0].u_sram.bist_mode, dut.u_staging.g_macro[1].u_sram.bist_mode} !== 22'd0)
      fail("a memory collar is not in functional mode");
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================

  task automatic ring_write(input logic [39:0] value);
    for (int index = 0; index < 40; index++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_din = value[index];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_din = 1'b0;
  endtask

  task automatic ring_pulse();
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic ring_read(output logic [39:0] value);
    repeat (4)
      @(negedge ring_clk);
    for (int index = 0; index < 40; index++) begin
      @(negedge ring_clk);
      value[index] = ring_dout;
      ring_shift = 1'b1;
      ring_din = ring_dout;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_din = 1'b0;
  endtask

  // ==========================================================================
  // Case player
  // ==========================================================================

  // Ring events
  byte          ring_op[$];
  logic [39:0]  ring_value[$];
  logic [39:0]  ring_mask[$];
  int           ring_after[$];
  int           ring_delay[$];

  // Coefficient words
  logic [8:0]   coef_addr_list[$];
  logic [63:0]  coef_data_list[$];
  logic         coef_last_list[$];
  int           coef_after[$];
  int           coef_delay[$];

  // Sample beats
  logic [1:0]   beat_flags[$];
  logic [191:0] beat_data[$];
  int           beat_ring[$];
  int           beat_coef[$];
  int           beat_out[$];
  int           beat_delay[$];

  // Expected output of the first alternative
  logic [83:0]  expect_data[$];
  logic         expect_last[$];

  int smp_accepted  = 0;
  int coef_accepted = 0;
  int ring_done     = 0;
  int out_beats     = 0;
  int out_symbols   = 0;

  task automatic load_case(input string path);
    int          fd;
    int          fields;
    string       line;
    byte         op;
    logic [39:0] value;
    logic [39:0] mask;
    logic [3:0]  alts;
    logic [83:0] data;
    logic [191:0] sample;
    int          first;
    int          second;
    int          third;
    int          fourth;
    int          fifth;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      finish();
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if (line[0] == "R") begin
        fields = $sscanf(line, "R %c %h %h %d %d", op, value, mask, first, second);
        ring_op.push_back(op);
        ring_value.push_back(value);
        ring_mask.push_back(mask);
        ring_after.push_back(first);
        ring_delay.push_back(second);
        fields -= 5;
      end
      else if (line[0] == "C") begin
        fields = $sscanf(line, "C %d %h %d %d %d", first, data, second, third, fourth);
        coef_addr_list.push_back(first[8:0]);
        coef_data_list.push_back(data[63:0]);
        coef_last_list.push_back(second[0]);
        coef_after.push_back(third);
        coef_delay.push_back(fourth);
        fields -= 5;
      end
      else if (line[0] == "S") begin
        fields = $sscanf(line, "S %d %h %d %d %d %d", first, sample, second, third, fourth, fifth);
        beat_flags.push_back(first[1:0]);
        beat_data.push_back(sample);
        beat_ring.push_back(second);
        beat_coef.push_back(third);
        beat_out.push_back(fourth);
        beat_delay.push_back(fifth);
        fields -= 6;
      end
      else if (line[0] == "O") begin
        fields = $sscanf(line, "O %h %h %d %d", alts, data, first, second);
        if (alts[0]) begin
          expect_data.push_back(data);
          expect_last.push_back(first[0]);
        end
        fields -= 4;
      end
      else
        fields = -1;
      if (fields != 0) begin
        fail($sformatf("case file %s: cannot read line '%s'", path, line));
        finish();
      end
    end
    $fclose(fd);
    $display("case %s: %0d beats, %0d words, %0d ring events, %0d output beats", path, beat_data.size(),
             coef_data_list.size(), ring_op.size(), expect_data.size());
  endtask

  task automatic step();
    @(posedge clk);
    #0.2;
  endtask

  always @(posedge clk) begin
    if (smp_valid === 1'b1 && smp_ready === 1'b1)
      smp_accepted++;
    if (coef_valid === 1'b1 && coef_ready === 1'b1)
      coef_accepted++;
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      if (out_beats >= expect_data.size())
        fail($sformatf("output beat %0d is more than expected: %h last %b", out_beats, out_data, out_last));
      else if (out_data !== expect_data[out_beats] || out_last !== expect_last[out_beats])
        fail($sformatf("output beat %0d: expected %h last %b, got %h last %b", out_beats, expect_data[out_beats],
                       expect_last[out_beats], out_data, out_last));
      if (out_last === 1'b1)
        out_symbols++;
      out_beats++;
    end
  end

  task automatic drive_ring();
    logic [39:0] value;
    for (int index = 0; index < ring_op.size(); index++) begin
      while (smp_accepted < ring_after[index])
        step();
      repeat (ring_delay[index])
        step();
      case (ring_op[index])
        "c": begin
          ring_write(ring_value[index]);
          ring_pulse();
          repeat (12)
            @(negedge ring_clk);
        end
        "w": ring_write(ring_value[index]);
        "u": ring_pulse();
        "r": begin
          ring_read(value);
          if ((value & ring_mask[index]) !== (ring_value[index] & ring_mask[index]))
            fail($sformatf("ring event %0d read %010h, expected %010h under mask %010h", index, value,
                           ring_value[index], ring_mask[index]));
        end
        default: fail($sformatf("unknown ring event %c", ring_op[index]));
      endcase
      ring_done++;
    end
  endtask

  task automatic drive_coefs();
    for (int index = 0; index < coef_data_list.size(); index++) begin
      coef_valid = 1'b0;
      while (smp_accepted < coef_after[index])
        step();
      repeat (coef_delay[index])
        step();
      coef_valid = 1'b1;
      coef_addr = coef_addr_list[index];
      coef_data = coef_data_list[index];
      coef_last = coef_last_list[index];
      do
        step();
      while (coef_accepted <= index);
    end
    coef_valid = 1'b0;
  endtask

  task automatic drive_samples();
    logic [1:0] flags;
    for (int index = 0; index < beat_data.size(); index++) begin
      smp_valid = 1'b0;
      while (ring_done < beat_ring[index] || coef_accepted < beat_coef[index] || out_symbols < beat_out[index])
        step();
      repeat (beat_delay[index])
        step();
      flags = beat_flags[index];
      smp_valid = 1'b1;
      smp_data = beat_data[index];
      smp_last = flags[0];
      smp_slot = flags[1];
      do
        step();
      while (smp_accepted <= index);
    end
    smp_valid = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string       path;
    logic [39:0] ring_value_start;
    logic [39:0] seen;

    // Inputs known from the start. TCK is low from its declaration, so that no
    // edge at time 0 clocks the TAP.
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    smp_last = 1'b0;
    smp_slot = 1'b0;
    coef_valid = 1'b0;
    coef_data = '0;
    coef_addr = '0;
    coef_last = 1'b0;
    out_ready = 1'b1;
    ring_din = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    path = "tests/cases/ctrl_ring_check.txt";
    ring_value_start = RING_CHECK;
    void'($value$plusargs("case=%s", path));
    void'($value$plusargs("ring=%h", ring_value_start));
    load_case(path);

    // Each reset at its minimum length. The core and ring resets overlap, as at
    // power-up, because a core that leaves reset first takes its copy from a
    // ring that has never been reset.
    #3.0;
    tap_trst_n = 1'b0;
    #10.0;
    tap_trst_n = 1'b1;
    @(negedge ring_clk);
    fork
      begin
        rst_n = 1'b0;
        repeat (16)
          @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        ring_rst_n = 1'b0;
        repeat (4)
          @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    // Synchronizers and the ring copy settle
    repeat (6)
      @(negedge ring_clk);
    checking = 1'b1;
    expect_idle();
    ring_read(seen);
    if (seen[36:0] !== 37'h02020207d0)
      fail($sformatf("ring reads %010h after reset, expected the reset values", seen));

    // Short case matching the model
    if (ring_value_start !== '0) begin
      ring_write(ring_value_start);
      ring_pulse();
      repeat (12)
        @(negedge ring_clk);
    end
    fork
      drive_ring();
      drive_coefs();
      drive_samples();
    join
    while (out_beats < expect_data.size())
      step();
    repeat (100)
      step();
    expect_idle();
    if (out_beats != expect_data.size())
      fail($sformatf("%0d output beats, expected %0d", out_beats, expect_data.size()));
    $display("%0d output beats in %0d symbols checked", out_beats, out_symbols);
    finish();
  end

endmodule
