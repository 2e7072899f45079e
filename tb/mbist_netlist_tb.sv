// ============================================================================
// mbist_netlist_tb.sv  MBIST run of the whole final netlist from the TAP
// ============================================================================

`timescale 1ns/1ps

module mbist_netlist_tb;

  import sic_fault_pkg::*;

  localparam logic [3:0] TAP_MBIST_CTRL      = 4'b0100;
  localparam logic [3:0] TAP_MBIST_STATUS    = 4'b0101;
  localparam logic [3:0] TAP_MBIST_FAIL_ADDR = 4'b0110;
  localparam logic [3:0] TAP_IR_CAPTURE      = 4'b0001;
  localparam int         STATUS_BITS         = 25;
  localparam int         FAIL_ADDR_BITS      = 176;
  localparam int         MEMORIES            = 22;
  localparam int         CYCLE_LIMIT         = 40000;
  localparam int         POLL_LIMIT          = 100;
  localparam realtime    CLK_PERIOD          = 1.0;
  localparam realtime    RING_PERIOD         = 10.0;
  localparam realtime    TCK_PERIOD          = 40.0;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic tap_tck    = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;
  logic tap_trst_n = 1'b0;
  logic tap_tms    = 1'b1;
  logic tap_tdi    = 1'b0;
  wire  tap_tdo;
  bit   tck_run    = 1'b0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The three clocks start at odd offsets, so that no two edges coincide
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #2.9;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // TCK stops low whenever tck_run is cleared
  initial begin
    #7.3;
    forever begin
      wait (tck_run);
      tap_tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tap_tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Design
  // ==========================================================================

  // Functional, ring and scan inputs stay inactive, test_mode low as in mbist mode
  muntjac_sic dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (1'b0),
    .smp_ready   (),
    .smp_data    (192'd0),
    .smp_last    (1'b0),
    .smp_slot    (1'b0),
    .coef_valid  (1'b0),
    .coef_ready  (),
    .coef_data   (64'd0),
    .coef_addr   (9'd0),
    .coef_last   (1'b0),
    .out_valid   (),
    .out_ready   (1'b0),
    .out_data    (),
    .out_last    (),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_din    (1'b0),
    .ring_dout   (),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .tap_tck     (tap_tck),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .tap_trst_n  (tap_trst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    ()
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string run_name = "clean";
  int    errors   = 0;

  task automatic fail(input string message);
    errors++;
    $display("MBIST ERROR %s: %s", run_name, message);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("MBIST PASS %s", run_name);
    else
      $display("MBIST FAIL %s: %0d errors", run_name, errors);
    $finish;
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================

  longint capture_cycle = 0;

  // TMS and TDI change on the falling edge of TCK, TDO is taken on the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    tck_run = 1'b1;
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_reset();
    logic tdo;
    repeat (5)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle, bit 0 first
  task automatic tap_scan(input bit instruction, input int bits, input logic [255:0] din,
                          output logic [255:0] dout);
    logic tdo;
    dout = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    capture_cycle = cycle;
    for (int index = 0; index < bits; index++) begin
      tap_step(index == bits - 1, din[index], tdo);
      dout[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [255:0] dout;
    tap_scan(1'b1, 4, {252'd0, code}, dout);
    if (dout[3:0] !== TAP_IR_CAPTURE)
      fail($sformatf("instruction register captured %b, expected %b", dout[3:0], TAP_IR_CAPTURE));
  endtask

  task automatic tap_dr(input int bits, input logic [255:0] din, output logic [255:0] dout);
    tap_scan(1'b0, bits, din, dout);
  endtask

  // ==========================================================================
  // Fault and expected result
  // ==========================================================================

  string fault_instance  = "";
  int    fault_address   = 0;
  int    fault_bit       = 0;
  int    fault_value     = 0;
  int    expect_memory   = -1;
  int    expect_address  = 0;
  int    time_limit_us   = 50;

  initial begin
    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("time_limit_us=%d", time_limit_us));
    if ($value$plusargs("stuck_instance=%s", fault_instance)) begin
      if (!$value$plusargs("stuck_address=%d", fault_address) || !$value$plusargs("stuck_bit=%d", fault_bit)
          || !$value$plusargs("stuck_value=%d", fault_value) || !$value$plusargs("expect_memory=%d", expect_memory)
          || !$value$plusargs("expect_address=%d", expect_address))
        $fatal(1, "MBIST FAIL %s: a stuck bit needs its address, bit, value and expected memory and address",
               run_name);
      stuck_instance = fault_instance;
      stuck_address  = fault_address;
      stuck_bit      = fault_bit;
      stuck_value    = 1'(fault_value);
      stuck_enable   = 1'b1;
    end
  end

  // Simulated time limit
  initial begin
    #1;
    #(time_limit_us * 1000.0);
    fail($sformatf("no result after %0d us of simulated time", time_limit_us));
    finish_run();
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  logic [255:0] dout;
  logic [24:0]  status;
  logic [175:0] fail_addr;
  longint       first_cycle;
  longint       done_cycle;
  longint       last_cycle;
  int           polls;

  initial begin
    // Reset of all three domains at twice the minimum lengths
    #100.0;
    fork
      begin
        repeat (32)
          @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (8)
          @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        #40.0;
        tap_trst_n = 1'b1;
      end
    join
    repeat (3)
      @(negedge ring_clk);
    $display("MBIST %s: reset released at %0d clk cycles", run_name, cycle);
    $fflush();

    // Start
    first_cycle = cycle;
    tap_reset();
    tap_ir(TAP_MBIST_CTRL);
    tap_dr(2, 256'd1, dout);
    if (dout[1:0] !== 2'b00)
      fail($sformatf("MBIST_CTRL captured %b before the run, expected 00", dout[1:0]));

    // Busy, then done
    tap_ir(TAP_MBIST_STATUS);
    tap_dr(STATUS_BITS, '0, dout);
    if (dout[1:0] !== 2'b01)
      fail($sformatf("status reads BUSY %b DONE %b after the start, expected 1 0", dout[0], dout[1]));

    // MBIST_STATUS is loaded again before the polls, as in the RTL bench, so
    // that both benches read the status on the same TCK grid and count the
    // same sequence.
    tap_ir(TAP_MBIST_STATUS);
    polls = 0;
    do begin
      tap_dr(STATUS_BITS, '0, dout);
      status = dout[24:0];
      polls++;
      $display("MBIST %s: status %07h at %0d clk cycles", run_name, status, capture_cycle - first_cycle);
      $fflush();
    end while (status[0] === 1'b1 && polls < POLL_LIMIT);
    if (status[0] === 1'b1)
      fail($sformatf("MBIST still busy after %0d status reads", polls));
    done_cycle = capture_cycle;

    // Results
    tap_ir(TAP_MBIST_FAIL_ADDR);
    tap_dr(FAIL_ADDR_BITS, '0, dout);
    fail_addr = dout[175:0];
    tap_ir(TAP_MBIST_CTRL);
    tap_dr(2, '0, dout);
    if (dout[1:0] !== 2'b01)
      fail($sformatf("MBIST_CTRL captured %b at the end of the run, expected 01", dout[1:0]));
    last_cycle = cycle;
    check_result();
    finish_run();
  end

  task automatic check_result();
    logic [21:0] expected_fails;
    int          sequence_cycles;
    int          done_cycles;

    // Both figures count clk rising edges from the first TCK of the run. The
    // whole sequence ends with the last TCK of the scan that clears START,
    // exactly as the RTL bench's mbist_cycles. The done figure ends at the
    // capture of the status read that shows DONE.
    done_cycles = int'(done_cycle - first_cycle);
    sequence_cycles = int'(last_cycle - first_cycle);
    $display("FIGURE mbist_netlist_cycles %0d", sequence_cycles);
    $display("FIGURE mbist_netlist_done_cycles %0d", done_cycles);
    $display("MBIST %s: %0d status reads after the busy check", run_name, polls);
    $display("MBIST %s: status %07h", run_name, status);
    for (int index = 0; index < MEMORIES; index++)
      if (status[3 + index] !== 1'b0)
        $display("MBIST %s: memory %0d flagged %b, first failing address %0d", run_name, index,
                 status[3 + index], fail_addr[8 * index +: 8]);
    if (stuck_enable)
      $display("MBIST %s: bit %0d of word %0d stuck at %0d in %s, %0d faulty reads", run_name, fault_bit,
               fault_address, fault_value, stuck_path, stuck_reads);

    // Status
    if ($isunknown(status))
      fail($sformatf("status holds unknown bits (%b)", status));
    if ($isunknown(fail_addr))
      fail("failing addresses hold unknown bits");
    if (status[2:0] !== {expect_memory >= 0, 2'b10})
      fail($sformatf("BUSY %b DONE %b FAIL %b, expected 0 1 %0d", status[0], status[1], status[2],
                     expect_memory >= 0));
    expected_fails = (expect_memory < 0) ? 22'd0 : 22'd1 << expect_memory;
    if (status[24:3] !== expected_fails)
      fail($sformatf("fail flags %022b, expected %022b", status[24:3], expected_fails));

    // Addresses
    for (int index = 0; index < MEMORIES; index++) begin
      logic [7:0] expected;
      expected = (index == expect_memory) ? 8'(expect_address) : 8'd0;
      if (fail_addr[8 * index +: 8] !== expected)
        fail($sformatf("first failing address of memory %0d reads %0d, expected %0d", index,
                       fail_addr[8 * index +: 8], expected));
    end

    // Fault reached its model
    if (stuck_enable && stuck_reads == 0)
      fail($sformatf("no memory model matched %s", fault_instance));

    // Run length
    if (sequence_cycles > CYCLE_LIMIT)
      fail($sformatf("whole TAP sequence took %0d clk cycles, limit %0d", sequence_cycles, CYCLE_LIMIT));
  endtask

endmodule
