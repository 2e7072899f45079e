// ============================================================================
// sic_tb_ctrl.svh  Ring, TAP, reset and MBIST runs of the testbench
// ============================================================================

// ============================================================================
// Constants
// ============================================================================

localparam logic [3:0]  TAP_MBIST_CTRL      = 4'b0100;
localparam logic [3:0]  TAP_MBIST_STATUS    = 4'b0101;
localparam logic [3:0]  TAP_MBIST_FAIL_ADDR = 4'b0110;
localparam logic [3:0]  TAP_BYPASS          = 4'b1111;
localparam logic [3:0]  TAP_IR_CAPTURE      = 4'b0001;
localparam int          STATUS_BITS         = 25;
localparam int          FAIL_ADDR_BITS      = 176;
localparam int          MEMORIES            = 22;
localparam int          MBIST_CYCLE_LIMIT   = 40000;
localparam int          MBIST_POLL_LIMIT    = 100;

// Ring words. Case ctrl_ring_check expects RING_CHECK applied, with its leakage
// clear. Every field but PASSES differs from the reset value.
localparam logic [39:0] RING_RESET          = 40'h02020207d0;
localparam logic [39:0] RING_CHECK          = 40'h0ce13adb87;
localparam logic [39:0] RING_STATUS_CLEAR   = 40'h1000000000;
localparam logic [39:0] RING_RANGE_ERROR    = 40'h0101010500;
localparam int          RING_BIST_DIRTY     = 38;
localparam int          RING_CFG_ERR        = 39;
localparam logic [36:0] RING_CONFIG_MASK    = '1;

// Reset lengths and sweeps
localparam int          CORE_RESET_CYCLES   = 16;
localparam int          RING_RESET_CYCLES   = 4;
localparam realtime     TAP_RESET_NS        = 10.0;
localparam realtime     TCK_PERIOD_NS       = 40.0;
localparam int          RING_SETTLE_CYCLES  = 12;
localparam int          CORE_SWEEP_FIRST    = -4;
localparam int          CORE_SWEEP_LAST     = 63;
localparam int          RING_SWEEP_FIRST    = -3;
localparam int          RING_SWEEP_LAST     = 8;
localparam int          READY_LOW_CYCLES    = 12;
localparam int          COPY_WAIT_LIMIT     = 3000;

// Stuck bit of the fault run: partition 2, bank 1 macro B
localparam int          STUCK_MEMORY        = 13;
localparam int          STUCK_ADDRESS       = 90;
localparam int          STUCK_BIT           = 77;
localparam string       STUCK_INSTANCE      = "g_part[2].u_part.buffer[3].sram.macro";

// Two stuck cells of the same macro on bit 3 of a pattern repeat
localparam int          PAIR_BIT            = 67;
localparam int          PAIR_LOW_ADDRESS    = 37;
localparam int          PAIR_HIGH_ADDRESS   = 90;

// Stuck cell hidden while DONE is clear, memory 5 (partition 1, bank 0 macro A)
localparam int          HIDDEN_MEMORY       = 5;
localparam int          HIDDEN_ADDRESS      = 201;
localparam int          HIDDEN_BIT          = 18;
localparam string       HIDDEN_INSTANCE     = "g_part[1].u_part.buffer[0].sram.macro";
localparam int          HIDDEN_SETTLE       = 100;

// ============================================================================
// Port monitor
// ============================================================================

clocking ctrl_mon @(posedge clk);
  input smp_valid, smp_ready, smp_last, coef_valid, coef_ready;
  input out_valid, out_ready, out_data, out_last;
endclocking

longint      ctrl_cycle        = 0;
int          ctrl_smp_lasts    = 0;
int          ctrl_out_lasts    = 0;
bit          ctrl_watch        = 1'b0;
bit          ctrl_watch_armed  = 1'b0;
bit          ctrl_held         = 1'b0;
logic [84:0] ctrl_held_beat    = '0;
realtime     ctrl_ready_times[$];
realtime     ctrl_beat_times[$];

// Ready and output beats while watched, the beat offered at the start apart
always @(ctrl_mon) begin
  ctrl_cycle++;
  if (ctrl_mon.smp_valid && ctrl_mon.smp_ready && ctrl_mon.smp_last)
    ctrl_smp_lasts++;
  if (ctrl_mon.out_valid && ctrl_mon.out_ready && ctrl_mon.out_last)
    ctrl_out_lasts++;

  if (ctrl_watch) begin
    if (!ctrl_watch_armed) begin
      ctrl_watch_armed = 1'b1;
      ctrl_held = ctrl_mon.out_valid;
      ctrl_held_beat = {ctrl_mon.out_data, ctrl_mon.out_last};
    end
    if (ctrl_mon.smp_ready || ctrl_mon.coef_ready)
      ctrl_ready_times.push_back($realtime);
    if (ctrl_held) begin
      if (!ctrl_mon.out_valid || {ctrl_mon.out_data, ctrl_mon.out_last} !== ctrl_held_beat) begin
        ctrl_beat_times.push_back($realtime);
        ctrl_held = 1'b0;
      end
      else if (ctrl_mon.out_ready)
        ctrl_held = 1'b0;
    end
    else if (ctrl_mon.out_valid)
      ctrl_beat_times.push_back($realtime);
  end
end

task automatic watch_start();
  ctrl_ready_times.delete();
  ctrl_beat_times.delete();
  ctrl_watch_armed = 1'b0;
  ctrl_watch = 1'b1;
endtask

// Until the next sample beat with smp_last is accepted
task automatic wait_symbol_in();
  int lasts;
  lasts = ctrl_smp_lasts;
  wait (ctrl_smp_lasts > lasts);
endtask

function automatic int count_between(input realtime times[$], input realtime from, input realtime to);
  int count;
  count = 0;
  foreach (times[index])
    if (times[index] >= from && times[index] < to)
      count++;
  return count;
endfunction

function automatic realtime first_between(input realtime times[$], input realtime from, input realtime to);
  foreach (times[index])
    if (times[index] >= from && times[index] < to)
      return times[index];
  return -1.0;
endfunction

// Ready must stay low in [ready_from, ready_to), and no beat may appear in [beat_from, beat_to)
task automatic watch_check(input string label, input realtime ready_from, input realtime ready_to,
                           input realtime beat_from, input realtime beat_to);
  int ready_count;
  int beat_count;
  ctrl_watch = 1'b0;
  ready_count = count_between(ctrl_ready_times, ready_from, ready_to);
  beat_count = count_between(ctrl_beat_times, beat_from, beat_to);
  if (ready_count > 0)
    tb_fail($sformatf("%s: smp_ready or coef_ready high in %0d cycles between %0.1f and %0.1f ns, first at %0.1f ns",
                      label, ready_count, ready_from, ready_to,
                      first_between(ctrl_ready_times, ready_from, ready_to)));
  if (beat_count > 0)
    tb_fail($sformatf("%s: %0d output beats appeared or changed between %0.1f and %0.1f ns, first at %0.1f ns",
                      label, beat_count, beat_from, beat_to, first_between(ctrl_beat_times, beat_from, beat_to)));
endtask

// ============================================================================
// Register ring
// ============================================================================

// Ring inputs change on the falling edge of ring_clk, away from its rising edge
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

// The wait covers the whole four-phase handshake, not only the core sampling
task automatic ring_config(input logic [39:0] value);
  ring_write(value);
  pulse_ring_update();
  repeat (RING_SETTLE_CYCLES)
    @(negedge ring_clk);
endtask

// Each bit goes back in at ring_din, so the ring ends as it started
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

task automatic ring_expect(input string label, input logic [39:0] value, input logic [39:0] mask);
  logic [39:0] seen;
  ring_read(seen);
  if ((seen & mask) !== (value & mask))
    tb_fail($sformatf("%s: ring reads %010h, expected %010h under mask %010h", label, seen, value, mask));
endtask

// ============================================================================
// TAP
// ============================================================================

realtime ctrl_capture_time = 0.0;
realtime ctrl_update_time  = 0.0;
realtime ctrl_update_end   = 0.0;
realtime ctrl_edge_time    = 0.0;
bit      ctrl_stop_tap     = 1'b0;
bit      ctrl_stop_ring    = 1'b0;

// TMS and TDI change on the falling edge of TCK and TDO is taken on the rising
// edge. Once ctrl_stop_tap is set the steps are skipped, so that a scan cut by
// tap_trst_n ends at once.
task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
  tdo = 1'b0;
  if (ctrl_stop_tap)
    return;
  tck_run = 1'b1;
  @(negedge tap_tck);
  ctrl_edge_time = $realtime;
  tap_tms = tms;
  tap_tdi = tdi;
  @(posedge tap_tck);
  tdo = tap_tdo;
endtask

task automatic tap_stop();
  if (tck_run) begin
    @(negedge tap_tck);
    tck_run = 1'b0;
  end
endtask

task automatic tap_reset();
  logic tdo;
  repeat (5)
    tap_step(1'b1, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
endtask

// From Run-Test/Idle back to Run-Test/Idle, bit 0 first. A data register may
// be written on either TCK edge of Update-DR, so both edge times are kept.
task automatic tap_scan(input bit instruction, input int bits, input logic [255:0] din, output logic [255:0] dout);
  logic tdo;
  dout = '0;
  tap_step(1'b1, 1'b0, tdo);
  if (instruction)
    tap_step(1'b1, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
  ctrl_capture_time = $realtime;
  for (int index = 0; index < bits; index++) begin
    tap_step(index == bits - 1, din[index], tdo);
    dout[index] = tdo;
  end
  tap_step(1'b1, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
  ctrl_update_time = ctrl_edge_time;
  ctrl_update_end = $realtime;
endtask

task automatic tap_ir(input logic [3:0] code);
  logic [255:0] dout;
  tap_scan(1'b1, 4, {252'd0, code}, dout);
  if (dout[3:0] !== TAP_IR_CAPTURE)
    tb_fail($sformatf("TAP: instruction register captured %b, expected %b", dout[3:0], TAP_IR_CAPTURE));
endtask

task automatic tap_dr(input int bits, input logic [255:0] din, output logic [255:0] dout);
  tap_scan(1'b0, bits, din, dout);
endtask

// A one-bit BYPASS register captures 0 and delays TDI by one TCK
task automatic tap_expect_bypass(input string label);
  logic [255:0] dout;
  tap_dr(9, 256'h0b5, dout);
  if (dout[8:0] !== 9'h16a)
    tb_fail($sformatf("%s: BYPASS shifted out %09b for 010110101, expected %09b", label, dout[8:0], 9'h16a));
endtask

// Test-Logic-Reset left in the first TCK cycle, then BYPASS, START clear and MBIST idle
task automatic tap_expect_reset(input string label);
  logic [255:0] dout;
  logic         tdo;
  ctrl_stop_tap = 1'b0;
  tap_step(1'b0, 1'b0, tdo);
  tap_expect_bypass(label);
  tap_ir(TAP_MBIST_CTRL);
  tap_dr(2, '0, dout);
  if (dout[1:0] !== 2'b00)
    tb_fail($sformatf("%s: MBIST_CTRL reads %b after tap_trst_n, expected 00", label, dout[1:0]));
  tap_ir(TAP_MBIST_STATUS);
  tap_dr(STATUS_BITS, '0, dout);
  if (dout[0] !== 1'b0)
    tb_fail($sformatf("%s: MBIST busy after tap_trst_n", label));
endtask

// Random scans that never select MBIST_CTRL, until ctrl_stop_tap is set
task automatic tap_noise();
  logic [255:0] dout;
  logic [3:0]   codes[4];
  codes = '{TAP_MBIST_STATUS, TAP_MBIST_FAIL_ADDR, TAP_BYPASS, 4'b1010};
  tap_reset();
  while (!ctrl_stop_tap)
    if ($urandom_range(0, 1) == 1)
      tap_scan(1'b1, 4, {252'd0, codes[$urandom_range(0, 3)]}, dout);
    else
      tap_scan(1'b0, $urandom_range(1, 30), {8{$urandom}}, dout);
endtask

// ============================================================================
// MBIST from the TAP
// ============================================================================

typedef struct {
  logic [24:0]  status;
  logic [175:0] fail_addr;
  int           polls;
  realtime      busy_time;
  longint       cycles;
} mbist_result_t;

task automatic mbist_start(input logic start);
  logic [255:0] dout;
  tap_ir(TAP_MBIST_CTRL);
  tap_dr(2, {255'd0, start}, dout);
endtask

// Poll until BUSY falls, keeping the capture time of the last busy status
task automatic mbist_poll(inout mbist_result_t result, input string label);
  logic [255:0] dout;
  tap_ir(TAP_MBIST_STATUS);
  result.polls = 0;
  do begin
    tap_dr(STATUS_BITS, '0, dout);
    result.status = dout[24:0];
    result.polls++;
    if (result.status[0])
      result.busy_time = ctrl_capture_time;
  end while (result.status[0] && result.polls < MBIST_POLL_LIMIT);
  if (result.status[0])
    tb_fail($sformatf("%s: MBIST still busy after %0d status reads", label, result.polls));
endtask

task automatic mbist_expect_busy(input string label);
  logic [255:0] dout;
  tap_ir(TAP_MBIST_STATUS);
  tap_dr(STATUS_BITS, '0, dout);
  if (dout[1:0] !== 2'b01)
    tb_fail($sformatf("%s: status reads BUSY %b DONE %b in the run, expected 1 0", label, dout[0], dout[1]));
endtask

// The whole TAP sequence of a run, counted in clk cycles from its first TCK
task automatic mbist_tap_run(output mbist_result_t result, input string label);
  logic [255:0] dout;
  longint       first;
  result.status = '0;
  result.fail_addr = '0;
  result.polls = 0;
  result.busy_time = 0.0;
  first = ctrl_cycle;
  tap_reset();
  tap_ir(TAP_MBIST_CTRL);
  tap_dr(2, 256'd1, dout);
  if (dout[0] !== 1'b0)
    tb_fail($sformatf("%s: MBIST_CTRL captured START %b before the run", label, dout[0]));
  mbist_expect_busy(label);
  mbist_poll(result, label);
  tap_ir(TAP_MBIST_FAIL_ADDR);
  tap_dr(FAIL_ADDR_BITS, '0, dout);
  result.fail_addr = dout[175:0];
  tap_ir(TAP_MBIST_CTRL);
  tap_dr(2, '0, dout);
  if (dout[1:0] !== 2'b01)
    tb_fail($sformatf("%s: MBIST_CTRL captured %b at the end of the run, expected 01", label, dout[1:0]));
  result.cycles = ctrl_cycle - first;
endtask

// FAIL, MEM_FAIL and the first failing addresses of memories 0 to last read
// zero while DONE is clear. The status is read last, so that its DONE also
// covers the address capture. A short scan keeps that status inside a run.
task automatic mbist_expect_hidden(input string label, input logic busy, input int last);
  logic [255:0] dout;
  tap_ir(TAP_MBIST_FAIL_ADDR);
  tap_dr(8 * (last + 1), '0, dout);
  for (int index = 0; index <= last; index++)
    if (dout[8 * index +: 8] !== 8'd0)
      tb_fail($sformatf("%s: first failing address of memory %0d reads %0d with DONE clear, expected 0", label,
                        index, dout[8 * index +: 8]));
  tap_ir(TAP_MBIST_STATUS);
  tap_dr(STATUS_BITS, '0, dout);
  if (dout[24:0] !== {24'd0, busy})
    tb_fail($sformatf("%s: status reads %07h, expected %07h", label, dout[24:0], {24'd0, busy}));
endtask

// Start a run with the hidden cell stuck and wait until a read has returned it
task automatic mbist_hidden_start(input string label);
  sic_fault_pkg::stuck_instance = HIDDEN_INSTANCE;
  sic_fault_pkg::stuck_address = HIDDEN_ADDRESS;
  sic_fault_pkg::stuck_bit = HIDDEN_BIT;
  sic_fault_pkg::stuck_value = 1'b1;
  sic_fault_pkg::stuck_reads = 0;
  sic_fault_pkg::stuck_enable = 1'b1;
  mbist_start(1'b1);
  mbist_expect_busy(label);
  for (int cycle = 0; cycle < MBIST_CYCLE_LIMIT && sic_fault_pkg::stuck_reads == 0; cycle++)
    @(posedge clk);
  if (sic_fault_pkg::stuck_reads == 0)
    tb_fail($sformatf("%s: no read of %s returned the stuck bit", label, HIDDEN_INSTANCE));
  repeat (HIDDEN_SETTLE)
    @(posedge clk);
endtask

// memory -1 expects every memory to pass
task automatic mbist_expect(input mbist_result_t result, input string label, input int memory, input int address);
  logic [21:0] fails;
  fails = (memory < 0) ? 22'd0 : 22'd1 << memory;
  if (result.status[2:0] !== {memory >= 0, 2'b10})
    tb_fail($sformatf("%s: status BUSY %b DONE %b FAIL %b, expected 0 1 %0d", label, result.status[0],
                      result.status[1], result.status[2], memory >= 0));
  if (result.status[24:3] !== fails)
    tb_fail($sformatf("%s: fail flags %022b, expected %022b", label, result.status[24:3], fails));
  for (int index = 0; index < MEMORIES; index++) begin
    logic [7:0] expected;
    expected = (index == memory) ? 8'(address) : 8'd0;
    if (result.fail_addr[8 * index +: 8] !== expected)
      tb_fail($sformatf("%s: first failing address of memory %0d reads %0d, expected %0d", label, index,
                        result.fail_addr[8 * index +: 8], expected));
  end
  if (result.cycles > MBIST_CYCLE_LIMIT)
    tb_fail($sformatf("%s: TAP-driven run took %0d clk cycles, limit %0d", label, result.cycles, MBIST_CYCLE_LIMIT));
endtask

// ============================================================================
// Resets and port probes
// ============================================================================

task automatic core_reset(input int cycles);
  @(negedge clk);
  rst_n = 1'b0;
  repeat (cycles)
    @(negedge clk);
  rst_n = 1'b1;
endtask

task automatic ring_reset(input int cycles);
  @(negedge ring_clk);
  ring_rst_n = 1'b0;
  repeat (cycles)
    @(negedge ring_clk);
  ring_rst_n = 1'b1;
endtask

task automatic tap_trst(input realtime length);
  tap_trst_n = 1'b0;
  #(length);
  tap_trst_n = 1'b1;
endtask

task automatic reset_all();
  tap_stop();
  tap_tms = 1'b1;
  tap_tdi = 1'b0;
  fork
    core_reset(2 * CORE_RESET_CYCLES);
    ring_reset(2 * RING_RESET_CYCLES);
    tap_trst(4 * TAP_RESET_NS);
  join
  repeat (2)
    @(negedge ring_clk);
endtask

// Sample beat without smp_slot and a coefficient word that no check case reads
task automatic probe_hold();
  smp_valid = 1'b1;
  smp_data = {8{24'h5a5a5a}};
  smp_last = 1'b0;
  smp_slot = 1'b0;
  coef_valid = 1'b1;
  coef_addr = 9'd319;
  coef_data = 64'h0;
  coef_last = 1'b0;
endtask

// Offer both until taken. Ready within low_cycles of the start is an error,
// because the ring copy cannot have arrived by then.
task automatic probe_ports(input string label, input int low_cycles);
  bit smp_taken;
  bit coef_taken;
  int cycles;
  smp_taken = 1'b0;
  coef_taken = 1'b0;
  cycles = 0;
  probe_hold();
  while (!(smp_taken && coef_taken) && cycles < COPY_WAIT_LIMIT) begin
    @(ctrl_mon);
    if (cycles < low_cycles && (ctrl_mon.smp_ready || ctrl_mon.coef_ready))
      tb_fail($sformatf("%s: port ready %0d cycles after the reset ended, before the ring copy can arrive", label,
                        cycles));
    if (ctrl_mon.smp_ready && ctrl_mon.smp_valid)
      smp_taken = 1'b1;
    if (ctrl_mon.coef_ready && ctrl_mon.coef_valid)
      coef_taken = 1'b1;
    #(drive_skew);
    if (smp_taken)
      smp_valid = 1'b0;
    if (coef_taken)
      coef_valid = 1'b0;
    cycles++;
  end
  smp_valid = 1'b0;
  coef_valid = 1'b0;
  if (!smp_taken || !coef_taken)
    tb_fail($sformatf("%s: block did not come up, sample taken %0d, word taken %0d after %0d cycles", label,
                      smp_taken, coef_taken, cycles));
endtask

task automatic check_case(input string name, input string label);
  int errors_before;
  errors_before = errors;
  play_case(name);
  if (errors != errors_before)
    $display("ERROR: %s: case %s failed", label, name);
endtask

// Random shifts without an update, until ctrl_stop_ring is set
task automatic ring_noise();
  while (!ctrl_stop_ring) begin
    @(negedge ring_clk);
    if (!ctrl_stop_ring) begin
      ring_shift = 1'($urandom_range(0, 1));
      ring_din = 1'($urandom_range(0, 1));
    end
  end
  ring_shift = 1'b0;
  ring_din = 1'b0;
endtask

// ============================================================================
// Run: MBIST
// ============================================================================

task automatic run_mbist();
  mbist_result_t result;
  reset_all();
  mbist_tap_run(result, "mbist");
  tap_stop();
  $display("FIGURE mbist_cycles %0d", result.cycles);
  $display("mbist: %0d status reads, status %07h", result.polls, result.status);
  mbist_expect(result, "mbist", -1, 0);
  ring_expect("mbist", 40'd1 << RING_BIST_DIRTY, 40'd1 << RING_BIST_DIRTY);
endtask

// ============================================================================
// Run: MBIST with a stuck bit
// ============================================================================

// +stuck_instance= names the macro where a netlist keeps other instance names
task automatic run_mbist_stuck();
  mbist_result_t result;
  logic [255:0]  dout;
  string         macro_name;
  macro_name = STUCK_INSTANCE;
  void'($value$plusargs("stuck_instance=%s", macro_name));
  reset_all();
  sic_fault_pkg::stuck_instance = macro_name;
  sic_fault_pkg::stuck_address = STUCK_ADDRESS;
  sic_fault_pkg::stuck_bit = STUCK_BIT;
  sic_fault_pkg::stuck_value = 1'b1;
  sic_fault_pkg::stuck_reads = 0;
  sic_fault_pkg::stuck_enable = 1'b1;
  mbist_tap_run(result, "mbist_stuck");
  tap_stop();
  sic_fault_pkg::stuck_enable = 1'b0;
  $display("FIGURE mbist_cycles %0d", result.cycles);
  $display("mbist_stuck: bit %0d of word %0d stuck at 1 in %s, %0d reads, status %07h", STUCK_BIT, STUCK_ADDRESS,
           sic_fault_pkg::stuck_path, sic_fault_pkg::stuck_reads, result.status);
  if (sic_fault_pkg::stuck_reads == 0)
    tb_fail($sformatf("mbist_stuck: no memory model matched %s", macro_name));
  mbist_expect(result, "mbist_stuck", STUCK_MEMORY, STUCK_ADDRESS);

  // Stuck at 0 below and stuck at 1 above. The solid background reads 0 on
  // the way up first, so only the upper cell fails there. A pattern bit of
  // the wrong polarity fails the lower cell first and names it instead.
  sic_fault_pkg::stuck_address = PAIR_LOW_ADDRESS;
  sic_fault_pkg::stuck_bit = PAIR_BIT;
  sic_fault_pkg::stuck_value = 1'b0;
  sic_fault_pkg::second_address = PAIR_HIGH_ADDRESS;
  sic_fault_pkg::second_value = 1'b1;
  sic_fault_pkg::second_enable = 1'b1;
  sic_fault_pkg::stuck_reads = 0;
  sic_fault_pkg::stuck_enable = 1'b1;
  mbist_tap_run(result, "mbist_stuck two cells");
  tap_stop();
  sic_fault_pkg::stuck_enable = 1'b0;
  sic_fault_pkg::second_enable = 1'b0;
  $display("mbist_stuck: bit %0d of words %0d and %0d stuck at 0 and 1, %0d reads, status %07h, %0d clk cycles",
           PAIR_BIT, PAIR_LOW_ADDRESS, PAIR_HIGH_ADDRESS, sic_fault_pkg::stuck_reads, result.status, result.cycles);
  if (sic_fault_pkg::stuck_reads == 0)
    tb_fail($sformatf("mbist_stuck two cells: no memory model matched %s", macro_name));
  mbist_expect(result, "mbist_stuck two cells", STUCK_MEMORY, PAIR_HIGH_ADDRESS);

  // Memory 5 fails early in the next two runs. Its collar keeps the flag
  // and address until a run's clear, so while DONE is 0 only the TAP hides
  // them. The first run is read busy and then to its end, the second is
  // aborted by START.
  mbist_hidden_start("mbist_stuck hidden");
  mbist_expect_hidden("mbist_stuck hidden busy", 1'b1, HIDDEN_MEMORY);
  mbist_poll(result, "mbist_stuck hidden");
  sic_fault_pkg::stuck_enable = 1'b0;
  tap_ir(TAP_MBIST_FAIL_ADDR);
  tap_dr(FAIL_ADDR_BITS, '0, dout);
  result.fail_addr = dout[175:0];
  result.cycles = 0;
  mbist_expect(result, "mbist_stuck hidden", HIDDEN_MEMORY, HIDDEN_ADDRESS);
  mbist_start(1'b0);

  mbist_hidden_start("mbist_stuck hidden abort");
  mbist_start(1'b0);
  mbist_poll(result, "mbist_stuck hidden abort");
  sic_fault_pkg::stuck_enable = 1'b0;
  mbist_expect_hidden("mbist_stuck hidden abort", 1'b0, MEMORIES - 1);
  tap_stop();
  $display("mbist_stuck: bit %0d of word %0d stuck at 1 in %s, read busy, at the end and after an abort",
           HIDDEN_BIT, HIDDEN_ADDRESS, sic_fault_pkg::stuck_path);
endtask

// ============================================================================
// Run: MBIST during traffic
// ============================================================================

// START lands about 300 cycles after the last sample of a ctrl_background
// symbol, which is in its second pass then. abort 0 lets the run complete,
// 1 clears START and 2 pulses tap_trst_n during the march. BUSY reaches the
// TAP through a synchronizer, so the ports may open up to three TCK cycles
// before the last status that reads busy.
task automatic mbist_in_traffic(input string label, input int abort);
  mbist_result_t result;
  logic [255:0]  dout;
  realtime       window_start;
  realtime       window_end;
  int            lasts;

  ring_config(RING_RESET | RING_STATUS_CLEAR);
  ring_expect(label, 40'd0, 40'd1 << RING_BIST_DIRTY);
  lasts = ctrl_smp_lasts;
  start_case("ctrl_background");
  tap_reset();
  tap_ir(TAP_MBIST_CTRL);
  wait (ctrl_smp_lasts > lasts);

  // The demapper stops taking output in a symbol's last pass, so the merge
  // and the partitions' reorder credits are full when the run starts
  if (abort == 3) begin
    @(posedge clk iff out_valid);
    out_hold = 1'b1;
    repeat (400)
      @(posedge clk);
  end
  lasts = ctrl_out_lasts;
  repeat (40)
    @(posedge clk);
  watch_start();
  tap_dr(2, 256'd1, dout);
  window_start = ctrl_update_end + 20.0 * clk_period;
  if (ctrl_out_lasts != lasts)
    tb_fail($sformatf("%s: a symbol left the output before START landed", label));
  $display("%s: START at %0.1f ns with %0d symbols in and %0d out", label, ctrl_update_time, ctrl_smp_lasts,
           ctrl_out_lasts);

  result.busy_time = 0.0;
  case (abort)
    0, 3: begin
      mbist_poll(result, label);
      window_end = result.busy_time - 3.0 * TCK_PERIOD_NS;
      if (result.status[1] !== 1'b1)
        tb_fail($sformatf("%s: run ended without DONE, status %07h", label, result.status));
      mbist_start(1'b0);
    end
    1: begin
      repeat (1800)
        @(posedge clk);
      mbist_expect_busy(label);
      mbist_start(1'b0);
      window_end = ctrl_update_time;
      mbist_poll(result, label);
      if (result.status[1] !== 1'b0)
        tb_fail($sformatf("%s: DONE set after the run was aborted by START", label));
    end
    default: begin
      repeat (2500)
        @(posedge clk);
      mbist_expect_busy(label);
      repeat ($urandom_range(0, 40))
        @(posedge clk);
      window_end = $realtime;
      tap_trst(TAP_RESET_NS);
      tap_expect_reset(label);
      tap_ir(TAP_MBIST_STATUS);
      tap_dr(STATUS_BITS, '0, dout);
      if (dout[1] !== 1'b0)
        tb_fail($sformatf("%s: DONE set after the run was aborted by tap_trst_n", label));
    end
  endcase
  tap_stop();
  if (window_end <= window_start)
    tb_fail($sformatf("%s: no status read saw the run busy", label));

  stop_traffic();
  repeat (50)
    @(posedge clk);
  watch_check(label, window_start, window_end, window_start, $realtime);
  $display("%s: ports held from %0.1f to %0.1f ns, no output beat to %0.1f ns", label, window_start, window_end,
           $realtime);

  // The beat offered before the run is still there, and is the only one
  if (abort == 3) begin
    int stale;
    stale = 0;
    ignore_output = 1'b1;
    out_hold = 1'b0;
    repeat (20) begin
      @(posedge clk);
      if (out_valid && out_ready)
        stale++;
    end
    if (stale > 1)
      tb_fail($sformatf("%s: %0d output beats after the run, at most the one offered before it", label, stale));
  end

  ring_expect(label, 40'd1 << RING_BIST_DIRTY, 40'd1 << RING_BIST_DIRTY);
  check_case("ctrl_traffic", label);
endtask

task automatic run_mbist_traffic();
  reset_all();
  mbist_in_traffic("mbist_traffic complete", 0);
  mbist_in_traffic("mbist_traffic START abort", 1);
  mbist_in_traffic("mbist_traffic tap_trst_n abort", 2);
  mbist_in_traffic("mbist_traffic output stalled", 3);
endtask

// ============================================================================
// Run: each reset alone
// ============================================================================

// Shifting starts in the first ring_clk cycle after the reset. The two
// synchronizer stages hold the ring in reset for two more rising edges, so
// exactly two shifts are lost and the reset values come out from the third.
// In test mode the pin bypasses the stages and no shift is lost.
task automatic ring_first_cycle(input string label, input int expected_lost);
  logic [39:0] pattern;
  logic [79:0] seen;
  logic [79:0] expected;
  int          lost;
  pattern = 40'h96c35a0f1e;
  @(negedge ring_clk);
  ring_rst_n = 1'b0;
  repeat (RING_RESET_CYCLES + 2)
    @(negedge ring_clk);
  ring_rst_n = 1'b1;
  for (int index = 0; index < 80; index++) begin
    seen[index] = ring_dout;
    ring_shift = 1'b1;
    ring_din = pattern[index % 40];
    @(negedge ring_clk);
  end
  ring_shift = 1'b0;
  ring_din = 1'b0;

  lost = -1;
  for (int candidate = 0; candidate <= 4 && lost < 0; candidate++) begin
    for (int index = 0; index < 80; index++)
      if (index <= candidate)
        expected[index] = RING_RESET[0];
      else if (index - candidate < 37)
        expected[index] = RING_RESET[index - candidate];
      else if (index - candidate < 40)
        expected[index] = 1'b0;
      else
        expected[index] = pattern[(index - 40) % 40];
    if (seen === expected)
      lost = candidate;
  end
  if (lost != expected_lost)
    tb_fail($sformatf("%s: shifting from the first cycle after ring_rst_n read %020h, %s", label, seen,
                      lost < 0 ? "not the reset values" : $sformatf("%0d shifts lost, expected %0d", lost,
                                                                    expected_lost)));
endtask

task automatic run_resets();
  logic [255:0] dout;
  logic         tdo;
  realtime      reset_start;
  realtime      reset_end;

  // Core reset in traffic, inputs valid across it, no beat out of it
  reset_all();
  start_case("ctrl_background");
  wait_symbol_in();
  repeat (300)
    @(posedge clk);
  ring_config(RING_CHECK);
  stop_traffic();
  probe_hold();
  watch_start();
  reset_start = $realtime + 6.0 * clk_period;
  core_reset(2 * CORE_RESET_CYCLES);
  reset_end = $realtime;
  probe_ports("resets rst_n", READY_LOW_CYCLES);
  repeat (200)
    @(posedge clk);
  watch_check("resets rst_n", reset_start, reset_end, reset_start, $realtime);
  check_case("ctrl_ring_check", "resets rst_n");

  // Core reset ending while the ring is still in reset, so no copy can arrive
  watch_start();
  fork
    ring_reset(40);
    begin
      repeat (20)
        @(negedge clk);
      probe_hold();
      core_reset(2 * CORE_RESET_CYCLES);
      reset_start = $realtime;
    end
  join
  reset_end = $realtime + 20.0 * clk_period;
  probe_ports("resets rst_n in ring reset", 20);
  watch_check("resets rst_n in ring reset", reset_start, reset_end, reset_start, reset_end);
  ring_expect("resets rst_n in ring reset", RING_RESET, {3'b000, RING_CONFIG_MASK});
  ring_config(RING_CHECK);
  check_case("ctrl_ring_check", "resets rst_n in ring reset");

  // Ring reset in traffic after an update, with a lost update in its first cycle
  start_case("ctrl_background");
  wait_symbol_in();
  ring_config(RING_CHECK);
  ring_reset(2 * RING_RESET_CYCLES);
  ring_update = 1'b1;
  @(negedge ring_clk);
  ring_update = 1'b0;
  wait_case_done();
  ring_expect("resets ring_rst_n", RING_RESET, {3'b000, RING_CONFIG_MASK});
  check_case("ctrl_ring_check", "resets ring_rst_n");
  ring_first_cycle("resets ring_rst_n first cycle", 2);

  // Ring reset in test mode, capture setup
  @(negedge ring_clk);
  test_mode = 1'b1;
  ring_first_cycle("resets ring_rst_n first cycle in test mode", 0);
  test_mode = 1'b0;

  // TAP reset in traffic with TCK stopped in Shift-DR
  start_case("ctrl_background");
  tap_reset();
  tap_ir(TAP_MBIST_CTRL);
  tap_dr(2, 256'd2, dout);
  tap_ir(TAP_MBIST_STATUS);
  tap_step(1'b1, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
  tap_step(1'b0, 1'b1, tdo);
  tap_stop();
  tap_tms = 1'b0;
  tap_trst(2 * TAP_RESET_NS);
  tap_expect_reset("resets tap_trst_n");
  tap_stop();
  wait_case_done();

  check_case("ctrl_traffic", "resets final");
endtask

// ============================================================================
// Run: resets at their minimum length
// ============================================================================

// Core reset asserted offset clk cycles after the edge that takes a
// ring_update of RING_CHECK. The core then copies the ring, which holds it.
task automatic core_reset_in_transfer(input int offset, input string label);
  fork
    pulse_ring_update();
    begin
      @(posedge ring_clk);
      repeat (10 + offset)
        @(negedge clk);
      core_reset(CORE_RESET_CYCLES);
    end
  join
  probe_ports(label, 0);
  check_case("ctrl_ring_check", label);
endtask

// Ring reset asserted offset ring_clk cycles after the edge that takes the
// update. The updates before it carry the same word, so either outcome of the
// transfer passes the check case, and an update of reset values fails it. A
// handshake left stuck fails the next step's case, which then misses its
// leakage clear.
task automatic ring_reset_in_transfer(input int offset, input int earlier, input string label);
  ring_write(RING_CHECK);
  repeat (earlier) begin
    pulse_ring_update();
    repeat (RING_SETTLE_CYCLES)
      @(negedge ring_clk);
  end
  @(negedge ring_clk);
  if (offset < 0) begin
    fork
      ring_reset(RING_RESET_CYCLES);
      begin
        repeat (-offset - 1)
          @(negedge ring_clk);
        pulse_ring_update();
      end
    join
  end
  else begin
    pulse_ring_update();
    repeat (offset)
      @(negedge ring_clk);
    ring_reset(RING_RESET_CYCLES);
  end
  check_case("ctrl_ring_check", label);
endtask

task automatic run_reset_min();
  int updates;

  // Core reset alone, cutting traffic and a transfer
  reset_all();
  start_case("ctrl_background");
  wait (ring_finished);
  repeat ($urandom_range(100, 1500))
    @(posedge clk);
  ring_write(RING_CHECK);
  pulse_ring_update();
  repeat ($urandom_range(0, 60))
    @(negedge clk);
  fork
    core_reset(CORE_RESET_CYCLES);
    begin
      step();
      stop_traffic();
    end
  join
  probe_ports("reset_min rst_n", 3);
  check_case("ctrl_ring_check", "reset_min rst_n");

  // Ring reset alone, cutting random shifts
  ring_config(RING_CHECK);
  ctrl_stop_ring = 1'b0;
  fork
    ring_noise();
    begin
      repeat ($urandom_range(3, 40))
        @(negedge ring_clk);
      ctrl_stop_ring = 1'b1;
      ring_reset(RING_RESET_CYCLES);
    end
  join
  ring_expect("reset_min ring_rst_n", RING_RESET, {3'b000, RING_CONFIG_MASK});
  check_case("ctrl_ring_check", "reset_min ring_rst_n");

  // TAP reset alone, cutting random scans in traffic
  start_case("ctrl_background");
  ctrl_stop_tap = 1'b0;
  fork
    tap_noise();
    begin
      #($urandom_range(400, 4000) * 1.0);
      ctrl_stop_tap = 1'b1;
      tap_trst(TAP_RESET_NS);
    end
  join
  tap_expect_reset("reset_min tap_trst_n");
  tap_stop();
  wait_case_done();

  // All three together, cutting traffic, ring shifts and TAP scans
  start_case("ctrl_background");
  ctrl_stop_ring = 1'b0;
  ctrl_stop_tap = 1'b0;
  fork
    begin
      // The case's own ring update must not be cut by the noise
      wait (ring_finished);
      ring_noise();
    end
    tap_noise();
    begin
      repeat ($urandom_range(300, 3000))
        @(posedge clk);
      @(negedge ring_clk);
      ctrl_stop_ring = 1'b1;
      ctrl_stop_tap = 1'b1;
      fork
        core_reset(CORE_RESET_CYCLES);
        ring_reset(RING_RESET_CYCLES);
        tap_trst(TAP_RESET_NS);
        begin
          step();
          stop_traffic();
        end
      join
    end
  join
  probe_ports("reset_min together", READY_LOW_CYCLES);
  tap_expect_reset("reset_min together");
  tap_stop();
  ring_expect("reset_min together", RING_RESET, '1);
  ring_config(RING_CHECK);
  check_case("ctrl_ring_check", "reset_min together");

  // Core reset in each clk cycle of a transfer. The ring has taken one
  // update since its reset and each step adds one, so the count before the
  // cut transfer is odd and even in turn.
  updates = 1;
  for (int offset = CORE_SWEEP_FIRST; offset <= CORE_SWEEP_LAST; offset++) begin
    core_reset_in_transfer(offset, $sformatf("reset_min rst_n at cycle %0d after %0d updates", offset, updates));
    updates++;
  end

  // Ring reset in each ring_clk cycle of a transfer, after one and two updates.
  // Shifting waits for the ring's reset synchronizer to release.
  ring_reset(RING_RESET_CYCLES);
  repeat (3)
    @(negedge ring_clk);
  for (int offset = RING_SWEEP_FIRST; offset <= RING_SWEEP_LAST; offset++)
    for (int earlier = 1; earlier <= 2; earlier++)
      ring_reset_in_transfer(offset, earlier,
                             $sformatf("reset_min ring_rst_n at cycle %0d after %0d updates", offset, earlier));
  ring_config(RING_RANGE_ERROR);
  ring_expect("reset_min ring sweep end", 40'd1 << RING_CFG_ERR, 40'd1 << RING_CFG_ERR);
endtask

// ============================================================================
// Run: leakage estimate after invalid banks
// ============================================================================

// NUM_RB 8, PASSES 2, QAM 2, steps 0xFF, 0x80, 0x40 and LEAK_CLEAR, as the
// leak_ cases carry it
localparam logic [39:0] RING_LEAK           = 40'h0a0407fd08;
localparam int          LEAK_BEATS          = 96;
localparam int          LEAK_OUT_BEATS      = 48;
localparam int          LEAK_SETTLE         = 1000;
localparam int unsigned LEAK_SEED           = 32'h2f6b1d53;

bit          ctrl_record       = 1'b0;
logic [83:0] ctrl_out_beats[$];

always @(ctrl_mon)
  if (ctrl_record && ctrl_mon.out_valid && ctrl_mon.out_ready)
    ctrl_out_beats.push_back(ctrl_mon.out_data);

// One symbol as a slot of its own, the same data in every call
task automatic send_slot(input int count, input int unsigned seed);
  int unsigned state;
  int          accepted;
  state = seed;
  for (int index = 0; index < count; index++) begin
    for (int word = 0; word < 6; word++) begin
      state = state * 32'd1664525 + 32'd1013904223;
      smp_data[32 * word +: 32] = state;
    end
    smp_slot = index == 0;
    smp_last = index == count - 1;
    smp_valid = 1'b1;
    accepted = smp_accepted;
    do
      step();
    while (smp_accepted == accepted);
  end
  smp_valid = 1'b0;
  smp_slot = 1'b0;
  smp_last = 1'b0;
endtask

// Both banks hold the stale set, then a core reset or an MBIST run makes
// them invalid. S1 comes with no set, then leak_fresh brings set Y and S2,
// whose output must be that of a fresh leakage clear.
task automatic leak_variant(input string label, input string stale, input bit mbist, output logic [83:0] beats[$]);
  mbist_result_t result;
  play_case(stale);
  if (mbist) begin
    mbist_tap_run(result, label);
    tap_stop();
    mbist_expect(result, label, -1, 0);
    ring_config(RING_LEAK);
  end
  else
    core_reset(CORE_RESET_CYCLES);

  // S1 has no valid bank, so any output beat fails as one with no case running
  send_slot(LEAK_BEATS, LEAK_SEED);
  repeat (LEAK_SETTLE)
    @(posedge clk);

  ctrl_out_beats.delete();
  ctrl_record = 1'b1;
  check_case("leak_fresh", label);
  ctrl_record = 1'b0;
  beats = ctrl_out_beats;
  $display("%s: S2 gave %0d output beats", label, beats.size());
endtask

function automatic int beats_differing(input logic [83:0] first[$], input logic [83:0] second[$]);
  int count;
  count = 0;
  for (int index = 0; index < first.size() && index < second.size(); index++)
    if (first[index] !== second[index])
      count++;
  return count;
endfunction

task automatic leak_compare(input string label, input logic [83:0] reference[$], input logic [83:0] beats[$]);
  int differing;
  differing = beats_differing(reference, beats);
  if (reference.size() != LEAK_OUT_BEATS || beats.size() != LEAK_OUT_BEATS)
    tb_fail($sformatf("%s: S2 gave %0d and %0d output beats, expected %0d each", label, reference.size(),
                      beats.size(), LEAK_OUT_BEATS));
  if (differing > 0)
    tb_fail($sformatf("%s: %0d of %0d S2 output beats differ", label, differing, LEAK_OUT_BEATS));
  else
    $display("%s: S2 output identical", label);
endtask

task automatic run_leak_invalid();
  logic [83:0] reset_a[$];
  logic [83:0] reset_b[$];
  logic [83:0] mbist_a[$];
  reset_all();
  leak_variant("leak_invalid reset after set A", "leak_stale_a", 1'b0, reset_a);
  leak_variant("leak_invalid reset after set B", "leak_stale_b", 1'b0, reset_b);
  leak_variant("leak_invalid MBIST after set A", "leak_stale_a", 1'b1, mbist_a);
  leak_compare("leak_invalid reset, set A against set B", reset_a, reset_b);
  leak_compare("leak_invalid set A, reset against MBIST", reset_a, mbist_a);
endtask

// ============================================================================
// Run: ring status loads after a ring reset
// ============================================================================

localparam logic [39:0] RING_STATUS_ALL     = 40'he000000000;
localparam int          RING_LOAD_FIRST     = 3;
localparam int          RING_LOAD_LAST      = 6;

// The 40 bits as a load on the last ring_clk edge before the call left them
task automatic ring_unload(output logic [39:0] value);
  for (int index = 0; index < 40; index++) begin
    value[index] = ring_dout;
    ring_shift = 1'b1;
    ring_din = ring_dout;
    @(negedge ring_clk);
  end
  ring_shift = 1'b0;
  ring_din = 1'b0;
endtask

// All three sticky bits set, then a ring reset, and the status loaded on
// rising edge 3 to 6 after its release
task automatic run_ring_status_reset();
  mbist_result_t result;
  logic [39:0]   seen;
  logic [39:0]   expected;
  int            accepted;

  reset_all();
  mbist_tap_run(result, "ring_status_reset");
  tap_stop();
  ring_config(RING_RANGE_ERROR);

  // One beat with smp_slot and smp_last closes its symbol early
  smp_data = '0;
  smp_slot = 1'b1;
  smp_last = 1'b1;
  smp_valid = 1'b1;
  accepted = smp_accepted;
  do
    step();
  while (smp_accepted == accepted);
  smp_valid = 1'b0;
  smp_slot = 1'b0;
  smp_last = 1'b0;
  repeat (100)
    @(posedge clk);
  ring_expect("ring_status_reset before the ring reset", RING_STATUS_ALL, RING_STATUS_ALL);

  expected = RING_RESET | RING_STATUS_ALL;
  for (int edge_count = RING_LOAD_FIRST; edge_count <= RING_LOAD_LAST; edge_count++) begin
    ring_reset(RING_RESET_CYCLES);
    repeat (edge_count)
      @(negedge ring_clk);
    ring_unload(seen);
    if (seen !== expected)
      tb_fail($sformatf("ring_status_reset: load on ring_clk edge %0d after ring_rst_n rose reads %010h (SMP_ERR %b BIST_DIRTY %b CFG_ERR %b), expected %010h",
                        edge_count, seen, seen[37], seen[38], seen[39], expected));
    else
      $display("ring_status_reset: load on ring_clk edge %0d reads %010h", edge_count, seen);
  end
endtask

// ============================================================================
// Run: core reset during an MBIST result read
// ============================================================================

typedef struct {
  int    memory;
  int    address;
  int    bit_index;
  string macro_path;
} stuck_cell_t;

// The lead runs from READ_RESET_FIRST to READ_RESET_LAST in steps of
// +reset_step_ns, READ_RESET_STEP unless given
localparam realtime     READ_RESET_FIRST    = 1.0;
localparam realtime     READ_RESET_LAST     = 80.0;
localparam realtime     READ_RESET_STEP     = 16.0;
localparam int          STUCK_CELLS         = 6;

realtime ctrl_reset_start = 0.0;
realtime ctrl_reset_delay = 0.0;
event    ctrl_reset_go;

// Core reset of CORE_RESET_CYCLES from ctrl_reset_delay after ctrl_reset_go
initial
  forever begin
    @(ctrl_reset_go);
    #(ctrl_reset_delay);
    ctrl_reset_start = $realtime;
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * clk_period);
    rst_n = 1'b1;
  end

// Memories of three partitions and both staging macros. The staging macros
// are named from their generate block on, because a gate-level run adds a
// second "u_" to the flattened top's instance names.
function automatic stuck_cell_t stuck_cell(input int number);
  stuck_cell_t targets[STUCK_CELLS];
  targets[0] = '{13, 90,  77, "g_part[2].u_part.buffer[3].sram.macro"};
  targets[1] = '{20, 17,  40, "g_macro[0].u_sram.macro"};
  targets[2] = '{4,  203, 12, "g_part[0].u_part.coef_sram.macro"};
  targets[3] = '{21, 250, 63, "g_macro[1].u_sram.macro"};
  targets[4] = '{8,  1,   5,  "g_part[1].u_part.buffer[3].sram.macro"};
  targets[5] = '{16, 128, 95, "g_part[3].u_part.buffer[1].sram.macro"};
  return targets[number % STUCK_CELLS];
endfunction

// A completed run that names the stuck cell. The addresses are left for the
// read under reset, whose scan is the long one.
task automatic mbist_failed_run(input stuck_cell_t target, input string label);
  mbist_result_t result;
  realtime       started;
  sic_fault_pkg::stuck_instance = target.macro_path;
  sic_fault_pkg::stuck_address = target.address;
  sic_fault_pkg::stuck_bit = target.bit_index;
  sic_fault_pkg::stuck_value = 1'b1;
  sic_fault_pkg::second_enable = 1'b0;
  sic_fault_pkg::stuck_reads = 0;
  sic_fault_pkg::stuck_enable = 1'b1;
  tap_reset();
  mbist_start(1'b1);
  started = $realtime;
  result.busy_time = 0.0;
  mbist_poll(result, label);
  mbist_start(1'b0);
  sic_fault_pkg::stuck_enable = 1'b0;
  if (sic_fault_pkg::stuck_reads == 0)
    tb_fail($sformatf("%s: no memory model matched %s", label, target.macro_path));
  if (result.busy_time < started)
    tb_fail($sformatf("%s: no status read saw the run busy", label));
  if (result.status !== {22'd1 << target.memory, 3'b110})
    tb_fail($sformatf("%s: status %07h at the end of the run, expected %07h", label, result.status,
                      {22'd1 << target.memory, 3'b110}));
endtask

// DR scan of the selected register with rst_n low for CORE_RESET_CYCLES from
// lead ns before the rising tap_tck edge in Capture-DR. TCK runs free from
// Select-DR-Scan on, so that edge comes two periods after it.
task automatic tap_dr_reset(input int bits, input realtime lead, output logic [255:0] dout);
  logic tdo;
  dout = '0;
  tap_step(1'b1, 1'b0, tdo);
  ctrl_reset_delay = 2.0 * TCK_PERIOD - lead;
  -> ctrl_reset_go;
  tap_step(1'b0, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
  ctrl_capture_time = $realtime;
  for (int index = 0; index < bits; index++) begin
    tap_step(index == bits - 1, 1'b0, tdo);
    dout[index] = tdo;
  end
  tap_step(1'b1, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
  tap_stop();
  wait (rst_n);
  if ($rtoi((ctrl_capture_time - ctrl_reset_start - lead) * 1000.0) != 0)
    tb_fatal($sformatf("rst_n fell %0.3f ns before the capture edge, not %0.3f", ctrl_capture_time - ctrl_reset_start,
                       lead));
endtask

// DONE 1 must come with the last run's flags and DONE 0 with none. The
// address scan stops after the stuck memory's field. A read of zeros there
// passes only where the status read at the same lead captured DONE 0.
task automatic run_mbist_reset_read();
  logic [255:0] dout;
  logic [21:0]  fails;
  logic [7:0]   field;
  realtime      leads[$];
  realtime      step_ns;
  bit           done_seen[$];
  bit           others;
  stuck_cell_t  target;
  string        label;

  step_ns = READ_RESET_STEP;
  void'($value$plusargs("reset_step_ns=%f", step_ns));
  for (realtime lead = READ_RESET_FIRST; lead < READ_RESET_LAST - 1.0; lead += step_ns)
    leads.push_back(lead);
  leads.push_back(READ_RESET_LAST);

  reset_all();
  foreach (leads[point]) begin
    target = stuck_cell(point);
    label = $sformatf("mbist_reset_read status, memory %0d, rst_n %0.1f ns before capture", target.memory,
                      leads[point]);
    mbist_failed_run(target, label);
    tap_ir(TAP_MBIST_STATUS);
    tap_dr_reset(STATUS_BITS, leads[point], dout);
    fails = dout[24:3];
    done_seen.push_back(dout[1]);
    if (dout[0] !== 1'b0 || (dout[1] === 1'b1 && (dout[2] !== 1'b1 || fails !== 22'd1 << target.memory))
        || (dout[1] !== 1'b1 && (dout[2] !== 1'b0 || fails !== 22'd0)))
      tb_fail($sformatf("%s: captured BUSY %b DONE %b FAIL %b MEM_FAIL %022b, expected DONE 1 FAIL 1 MEM_FAIL %022b or DONE 0 over zeros",
                        label, dout[0], dout[1], dout[2], fails, 22'd1 << target.memory));
    else
      $display("%s: captured DONE %b FAIL %b MEM_FAIL %022b", label, dout[1], dout[2], fails);
  end

  foreach (leads[point]) begin
    target = stuck_cell(point + STUCK_CELLS / 2);
    label = $sformatf("mbist_reset_read addresses, memory %0d, rst_n %0.1f ns before capture", target.memory,
                      leads[point]);
    mbist_failed_run(target, label);
    tap_ir(TAP_MBIST_FAIL_ADDR);
    tap_dr_reset(8 * (target.memory + 1), leads[point], dout);
    field = dout[8 * target.memory +: 8];
    others = 1'b0;
    for (int index = 0; index < target.memory; index++)
      if (dout[8 * index +: 8] !== 8'd0)
        others = 1'b1;
    if (others || (field !== 8'(target.address) && field !== 8'd0))
      tb_fail($sformatf("%s: captured %0h, expected address %0d of memory %0d or zeros", label,
                        dout[175:0], target.address, target.memory));
    else if (field === 8'd0 && done_seen[point])
      tb_fail($sformatf("%s: first failing address of memory %0d reads 0, where the status read at this lead captured DONE 1",
                        label, target.memory));
    else
      $display("%s: captured address %0d", label, field);
  end
endtask
