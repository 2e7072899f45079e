// ============================================================================
// sic_tb.sv  Self-checking top-level testbench of Muntjac-SIC
// ============================================================================

`timescale 1ns / 1ps

module sic_tb;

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
  logic          tap_tck;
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
  // Settings
  // ==========================================================================

  // LANES of sic_part at its specified default, which the top never overrides
  localparam int LANES = 1;

  localparam int      ERROR_LIMIT   = 20;
  localparam int      ALTS_MAX      = 4;
  localparam string   CASE_DIR      = "tests/cases";

  // Sustained symbol period and admission rule of the specification
  localparam int      RB_CYCLES     = 48 / LANES;
  localparam int      SYMBOL_PERIOD = 60 * RB_CYCLES;
  localparam int      ADMIT_LEAD    = 600;

  // A held output is released once the sample port has stalled this long
  localparam int      HOLD_STALL    = 2000;

  // Periods a little off 10 and 40 ns, so that the clock phases drift through every offset
  localparam realtime RING_PERIOD   = 10.006;
  localparam realtime TCK_PERIOD    = 40.022;

  realtime     clk_period      = 1.0;
  realtime     drive_skew      = 0.2;
  string       test_name       = "";
  string       case_dir        = CASE_DIR;
  int unsigned seed            = 1;
  int          watchdog_cycles = 30000;
  longint      max_cycles      = 400000;

  // Traffic knobs in percent per cycle, stall length in cycles
  int          smp_gap_pct     = 0;
  int          coef_gap_pct    = 0;
  int          out_stall_pct   = 0;
  int          out_stall_max   = 1;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit tck_run = 1'b0;

  initial begin
    clk = 1'b0;
    #0.37;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    ring_clk = 1'b0;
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
    tap_tck = 1'b0;
    #7.3;
    forever begin
      wait (tck_run);
      tap_tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tap_tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Errors and run end
  // ==========================================================================

  int      errors         = 0;
  longint  progress       = 0;
  int      latency_max    = -1;
  bit      out_ready_low  = 1'b0;
  bit      out_hold       = 1'b0;
  bit      print_symbol   = 1'b0;
  bit      count_latency  = 1'b1;
  realtime last_out_times[$];

  task automatic tb_fail(input string msg);
    errors++;
    $display("ERROR: %s (at %0.3f ns)", msg, $realtime);
    if (errors >= ERROR_LIMIT) begin
      $display("ERROR: stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic tb_fatal(input string msg);
    errors++;
    $display("ERROR: %s (at %0.3f ns)", msg, $realtime);
    finish_run();
  endtask

  // The last symbol intervals are taken after the first two symbols of the run
  function automatic int symbol_cycles();
    int worst;
    worst = -1;
    for (int i = 3; i < last_out_times.size(); i++) begin
      int cycles;
      cycles = $rtoi((last_out_times[i] - last_out_times[i - 1]) / clk_period + 0.5);
      if (cycles > worst)
        worst = cycles;
    end
    return worst;
  endfunction

  task automatic finish_run();
    if (print_symbol) begin
      $display("FIGURE lanes %0d", LANES);
      if (symbol_cycles() < 0) begin
        errors++;
        $display("ERROR: fewer than four symbols left the output, so no symbol period");
      end
      else begin
        $display("FIGURE symbol_cycles %0d", symbol_cycles());
        if (symbol_cycles() > SYMBOL_PERIOD) begin
          errors++;
          $display("ERROR: symbol period %0d cycles, above the sustained %0d", symbol_cycles(), SYMBOL_PERIOD);
        end
      end
    end
    if (latency_max >= 0 && !out_ready_low)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;

    // Hold the caller, because the time step still runs to its end after $finish
    forever
      @(posedge clk);
  endtask

  // ==========================================================================
  // Case data
  // ==========================================================================

  typedef struct {
    byte          op;
    logic [39:0]  value;
    logic [39:0]  mask;
    int           after;
    int           delay;
  } ring_event_t;

  typedef struct {
    logic [8:0]   addr;
    logic [63:0]  data;
    logic         last;
    int           after;
    int           delay;
  } coef_event_t;

  typedef struct {
    logic [1:0]   flags;
    logic [191:0] data;
    int           ring;
    int           coef;
    int           out;
    int           delay;
  } beat_t;

  typedef struct {
    logic [3:0]   alts;
    logic [83:0]  data;
    logic         last;
    int           close;
  } expect_t;

  typedef struct {
    int           beat;
    int           ahead;
    int           rbs;
  } admit_t;

  typedef struct {
    logic [3:0]   alts;
    int           part;
    int           reads;
  } reads_t;

  string        case_name      = "";
  ring_event_t  ring_events[$];
  coef_event_t  coef_events[$];
  beat_t        beats[$];
  expect_t      expects[$];
  int           alt_lines[ALTS_MAX][$];
  int           alt_count      = 1;
  realtime      smp_times[];
  admit_t       admits[$];
  reads_t       buffer_reads[$];

  task automatic load_case(input string name);
    int    fd;
    int    fields;
    string path;
    string line;
    ring_event_t ring_event;
    coef_event_t coef_event;
    beat_t       beat;
    expect_t     expected;
    admit_t      admit;
    reads_t      reads;

    ring_events.delete();
    admits.delete();
    buffer_reads.delete();
    coef_events.delete();
    beats.delete();
    expects.delete();
    for (int a = 0; a < ALTS_MAX; a++)
      alt_lines[a].delete();
    alt_count = 1;
    case_name = name;

    path = {case_dir, "/", name, ".txt"};
    fd = $fopen(path, "r");
    if (fd == 0)
      tb_fatal($sformatf("case file %s cannot be opened", path));

    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      fields = 0;
      case (line[0])
        "R": begin
          fields = $sscanf(line, "R %c %h %h %d %d", ring_event.op, ring_event.value, ring_event.mask,
                           ring_event.after, ring_event.delay);
          ring_events.push_back(ring_event);
          fields -= 5;
        end
        "C": begin
          fields = $sscanf(line, "C %d %h %d %d %d", coef_event.addr, coef_event.data, coef_event.last,
                           coef_event.after, coef_event.delay);
          coef_events.push_back(coef_event);
          fields -= 5;
        end
        "S": begin
          fields = $sscanf(line, "S %d %h %d %d %d %d", beat.flags, beat.data, beat.ring, beat.coef,
                           beat.out, beat.delay);
          beats.push_back(beat);
          fields -= 6;
        end
        "O": begin
          fields = $sscanf(line, "O %h %h %d %d", expected.alts, expected.data, expected.last, expected.close);
          expects.push_back(expected);
          fields -= 4;
        end
        "A": begin
          fields = $sscanf(line, "A %d %d %d", admit.beat, admit.ahead, admit.rbs);
          admits.push_back(admit);
          fields -= 3;
        end
        "B": begin
          fields = $sscanf(line, "B %h %d %d", reads.alts, reads.part, reads.reads);
          buffer_reads.push_back(reads);
          fields -= 3;
        end
        default:
          fields = -1;
      endcase
      if (fields != 0)
        tb_fatal($sformatf("case file %s: cannot read line '%s'", path, line));
    end
    $fclose(fd);

    // Lines of each alternative
    for (int i = 0; i < expects.size(); i++)
      for (int a = 0; a < ALTS_MAX; a++)
        if (expects[i].alts[a]) begin
          alt_lines[a].push_back(i);
          if (a + 1 > alt_count)
            alt_count = a + 1;
        end
    if (beats.size() == 0)
      tb_fatal($sformatf("case file %s holds no sample beat", path));
    smp_times = new[beats.size()];
  endtask

  // ==========================================================================
  // Handshake monitor and output checker
  // ==========================================================================

  bit          case_active    = 1'b0;
  bit          ignore_output  = 1'b1;
  int          smp_accepted   = 0;
  int          coef_accepted  = 0;
  int          ring_done      = 0;
  int          out_symbols    = 0;
  int          out_beats      = 0;
  int          alt_pointer[ALTS_MAX];
  bit [3:0]    alt_alive      = '0;
  int          alt_followed   = 0;
  int          mismatches     = 0;
  int          first_mismatch = 0;
  bit          outputs_done   = 1'b0;
  bit          held_valid     = 1'b0;
  logic [84:0] held_beat      = '0;
  bit [3:0]    reset_history  = '0;

  function automatic string half_text(input logic [41:0] half);
    return $sformatf("index %0d z (%0d, %0d)", half[41:32], $signed(half[15:0]), $signed(half[31:16]));
  endfunction

  function automatic string beat_text(input logic [83:0] data, input logic last);
    return $sformatf("[%s | %s] last %0d", half_text(data[41:0]), half_text(data[83:42]), last);
  endfunction

  // After a mismatch the beats are counted along the alternative that failed last
  task automatic check_beat(input logic [83:0] data, input logic last);
    int line;
    int close;

    if (alt_alive == 0)
      mismatches++;
    else begin
      for (int a = alt_count - 1; a >= 0; a--)
        if (alt_alive[a])
          alt_followed = a;
      for (int a = 0; a < alt_count; a++) begin
        if (!alt_alive[a])
          continue;
        if (alt_pointer[a] >= alt_lines[a].size())
          alt_alive[a] = 1'b0;
        else begin
          line = alt_lines[a][alt_pointer[a]];
          if (expects[line].data !== data || expects[line].last !== last)
            alt_alive[a] = 1'b0;
        end
        if (alt_alive[a])
          alt_pointer[a]++;
      end
      for (int a = alt_count - 1; a >= 0; a--)
        if (alt_alive[a])
          alt_followed = a;

      if (alt_alive == 0) begin
        mismatches++;
        first_mismatch = out_beats;
        if (alt_pointer[alt_followed] >= alt_lines[alt_followed].size())
          tb_fail($sformatf("case %s: output beat %0d is more than expected: %s", case_name, out_beats,
                            beat_text(data, last)));
        else begin
          line = alt_lines[alt_followed][alt_pointer[alt_followed]];
          tb_fail($sformatf("case %s: output beat %0d of symbol %0d: expected %s, got %s", case_name, out_beats,
                            out_symbols, beat_text(expects[line].data, expects[line].last), beat_text(data, last)));
        end
      end
    end
    if (alt_alive == 0)
      alt_pointer[alt_followed]++;

    // Symbol end and latency
    if (last) begin
      int cycles;
      close = -1;
      if (alt_pointer[alt_followed] <= alt_lines[alt_followed].size())
        close = expects[alt_lines[alt_followed][alt_pointer[alt_followed] - 1]].close;
      out_symbols++;
      last_out_times.push_back($realtime);
      if (count_latency && alt_alive != 0 && close >= 0 && close < smp_accepted) begin
        cycles = $rtoi(($realtime - smp_times[close]) / clk_period + 0.5);
        if (cycles > latency_max)
          latency_max = cycles;
      end
    end
    out_beats++;

    for (int a = 0; a < alt_count; a++)
      if (alt_alive[a] && alt_pointer[a] == alt_lines[a].size())
        outputs_done = 1'b1;
    if (alt_alive == 0 && alt_pointer[alt_followed] >= alt_lines[alt_followed].size())
      outputs_done = 1'b1;
  endtask

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst_n};

    if (smp_valid && smp_ready) begin
      progress++;
      if (case_active && smp_accepted < smp_times.size())
        smp_times[smp_accepted] = $realtime;
      smp_accepted++;
    end

    if (coef_valid && coef_ready) begin
      progress++;
      coef_accepted++;
    end

    if (out_valid && out_ready) begin
      progress++;
      if (case_active && !ignore_output)
        check_beat(out_data, out_last);
      else if (!ignore_output)
        tb_fail($sformatf("output beat with no case running: %s", beat_text(out_data, out_last)));
    end

    // An offered beat stays until taken, outside reset
    if (held_valid && &reset_history && rst_n && {out_valid, out_data, out_last} !== {1'b1, held_beat})
      tb_fail("output beat changed or withdrawn before out_ready took it");
    held_valid = out_valid && !out_ready;
    held_beat = {out_data, out_last};
  end

  // Ring and TAP activity count as progress for the watchdog
  always @(posedge ring_clk)
    if (ring_shift || ring_update)
      progress++;

  always @(posedge tap_tck)
    progress++;

  // ==========================================================================
  // Drivers
  // ==========================================================================

  bit     samples_done   = 1'b1;
  bit     coefs_done     = 1'b1;
  bit     ring_finished  = 1'b1;
  process drivers[3];

  task automatic step();
    @(posedge clk);
    #(drive_skew);
  endtask

  function automatic bit chance(input int percent);
    return percent > 0 && ($urandom % 100) < percent;
  endfunction

  task automatic drive_samples();
    for (int i = 0; i < beats.size(); i++) begin
      while (ring_done < beats[i].ring || coef_accepted < beats[i].coef || out_symbols < beats[i].out) begin
        smp_valid = 1'b0;
        step();
      end
      repeat (beats[i].delay) begin
        smp_valid = 1'b0;
        step();
      end
      while (chance(smp_gap_pct)) begin
        smp_valid = 1'b0;
        step();
      end

      smp_valid = 1'b1;
      smp_data = beats[i].data;
      smp_last = beats[i].flags[0];
      smp_slot = beats[i].flags[1];
      do
        step();
      while (smp_accepted <= i);
    end
    smp_valid = 1'b0;
  endtask

  task automatic drive_coefs();
    for (int i = 0; i < coef_events.size(); i++) begin
      while (smp_accepted < coef_events[i].after) begin
        coef_valid = 1'b0;
        step();
      end
      repeat (coef_events[i].delay) begin
        coef_valid = 1'b0;
        step();
      end
      while (chance(coef_gap_pct)) begin
        coef_valid = 1'b0;
        step();
      end

      coef_valid = 1'b1;
      coef_addr = coef_events[i].addr;
      coef_data = coef_events[i].data;
      coef_last = coef_events[i].last;
      do
        step();
      while (coef_accepted <= i);
    end
    coef_valid = 1'b0;
  endtask

  // Named apart from the port ring_update, which takes the plain name
  task automatic pulse_ring_update();
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic drive_ring();
    logic [39:0] value;
    for (int i = 0; i < ring_events.size(); i++) begin
      while (smp_accepted < ring_events[i].after)
        step();
      repeat (ring_events[i].delay)
        step();
      case (ring_events[i].op)
        "c": ring_config(ring_events[i].value);
        "w": ring_write(ring_events[i].value);
        "u": pulse_ring_update();
        "r": begin
          ring_read(value);
          if ((value & ring_events[i].mask) !== (ring_events[i].value & ring_events[i].mask))
            tb_fail($sformatf("case %s: ring event %0d read %010h, expected %010h under mask %010h", case_name, i,
                              value, ring_events[i].value, ring_events[i].mask));
        end
        default:
          tb_fail($sformatf("case %s: unknown ring event '%c'", case_name, ring_events[i].op));
      endcase
      ring_done++;
    end
  endtask

  initial begin
    out_ready = 1'b1;
    forever begin
      step();
      if (out_hold) begin
        out_ready = 1'b0;
        out_ready_low = 1'b1;
        wait (!out_hold);
        step();
        out_ready = 1'b1;
      end else if (case_active && chance(out_stall_pct)) begin
        out_ready = 1'b0;
        out_ready_low = 1'b1;
        repeat (1 + $urandom % out_stall_max)
          step();
        out_ready = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Case player
  // ==========================================================================

  task automatic start_case(input string name);
    if (case_active)
      tb_fatal($sformatf("case %s started while case %s still runs", name, case_name));
    load_case(name);
    sic_fault_pkg::buffer_reads = '{default: 0};
    smp_accepted = 0;
    coef_accepted = 0;
    ring_done = 0;
    out_symbols = 0;
    out_beats = 0;
    mismatches = 0;
    first_mismatch = 0;
    outputs_done = alt_lines[0].size() == 0;
    for (int a = 0; a < ALTS_MAX; a++)
      alt_pointer[a] = 0;
    alt_alive = '0;
    alt_followed = 0;
    for (int a = 0; a < alt_count; a++)
      alt_alive[a] = 1'b1;
    samples_done = 1'b0;
    coefs_done = 1'b0;
    ring_finished = 1'b0;
    ignore_output = 1'b0;
    case_active = 1'b1;
    $display("case %s: %0d beats, %0d words, %0d ring events, %0d expected output lines, %0d alternatives",
             name, beats.size(), coef_events.size(), ring_events.size(), expects.size(), alt_count);

    fork
      begin
        drivers[0] = process::self();
        drive_samples();
        samples_done = 1'b1;
      end
      begin
        drivers[1] = process::self();
        drive_coefs();
        coefs_done = 1'b1;
      end
      begin
        drivers[2] = process::self();
        drive_ring();
        ring_finished = 1'b1;
      end
    join_none
  endtask

  task automatic wait_case_done();
    if (!case_active)
      return;
    wait ((samples_done && coefs_done && ring_finished && outputs_done) || !case_active);
    if (!case_active)
      return;

    // Any further beat is an error until the next case starts
    repeat (100)
      step();
    case_active = 1'b0;
    if (mismatches == 0)
      $display("case %s: %0d output beats in %0d symbols match, alternatives %b", case_name, out_beats, out_symbols,
               alt_alive);
    else
      tb_fail($sformatf("case %s: output differs from beat %0d on, %0d beats in all", case_name, first_mismatch,
                        mismatches));
    check_admissions();
    check_buffer_reads();
  endtask

  // The symbol-buffer reads of every partition must equal those of one
  // alternative that the output still matches
  task automatic check_buffer_reads();
    bit    matched;
    string counts;
    if (buffer_reads.size() == 0)
      return;
    counts = $sformatf("%0d %0d %0d %0d", sic_fault_pkg::buffer_reads[0], sic_fault_pkg::buffer_reads[1],
                       sic_fault_pkg::buffer_reads[2], sic_fault_pkg::buffer_reads[3]);
    for (int a = 0; a < alt_count; a++) begin
      if (!alt_alive[a])
        continue;
      matched = 1'b1;
      foreach (buffer_reads[i])
        if (buffer_reads[i].alts[a] && sic_fault_pkg::buffer_reads[buffer_reads[i].part] != buffer_reads[i].reads)
          matched = 1'b0;
      if (matched) begin
        $display("case %s: symbol-buffer reads %s in partitions 0 to 3, as specified", case_name, counts);
        return;
      end
    end
    foreach (buffer_reads[i])
      if (buffer_reads[i].alts[alt_followed] && sic_fault_pkg::buffer_reads[buffer_reads[i].part] != buffer_reads[i].reads)
        tb_fail($sformatf("case %s: partition %0d read its symbol buffer %0d times, expected %0d", case_name,
                          buffer_reads[i].part, sic_fault_pkg::buffer_reads[buffer_reads[i].part], buffer_reads[i].reads));
    if (alt_alive == 0)
      tb_fail($sformatf("case %s: symbol-buffer reads %s not judged, since the output matched no alternative",
                        case_name, counts));
  endtask

  // A symbol in flight has its whole schedule left when its first beat is
  // accepted, because its pass 1 cannot start before that. The next first
  // beat is therefore accepted no sooner than the schedule less ADMIT_LEAD.
  task automatic check_admissions();
    int cycles;
    int least;
    int margin;
    margin = -1;
    foreach (admits[i]) begin
      least = admits[i].rbs * RB_CYCLES - ADMIT_LEAD;
      if (admits[i].beat >= smp_accepted || admits[i].ahead >= admits[i].beat)
        tb_fail($sformatf("case %s: admission line %0d names beat %0d after %0d, of %0d accepted", case_name, i,
                          admits[i].beat, admits[i].ahead, smp_accepted));
      else begin
        cycles = $rtoi((smp_times[admits[i].beat] - smp_times[admits[i].ahead]) / clk_period + 0.5);
        if (cycles < least)
          tb_fail($sformatf("case %s: beat %0d admitted %0d cycles after beat %0d, where the symbol in flight allows no fewer than %0d",
                            case_name, admits[i].beat, cycles, admits[i].ahead, least));
        else if (least > 0 && (margin < 0 || cycles - least < margin))
          margin = cycles - least;
      end
    end
    if (margin >= 0)
      $display("case %s: %0d admissions no earlier than the rule allows, least margin %0d cycles", case_name,
               admits.size(), margin);
    else if (admits.size() > 0)
      $display("case %s: %0d admissions, none bound by the rule", case_name, admits.size());
  endtask

  // The output is held from the start until the sample port has stalled for
  // HOLD_STALL cycles
  task automatic start_held_case(input string name);
    int stalled;
    out_hold = 1'b1;
    start_case(name);
    stalled = 0;
    while (stalled < HOLD_STALL && !samples_done) begin
      step();
      stalled = (smp_valid && !smp_ready) ? stalled + 1 : 0;
    end
    if (stalled < HOLD_STALL)
      tb_fail($sformatf("case %s: all %0d beats accepted with out_ready low", name, smp_accepted));
    else
      $display("case %s: sample port stalled after %0d beats with out_ready low", name, smp_accepted);
  endtask

  task automatic play_held_case(input string name);
    start_held_case(name);
    out_hold = 1'b0;
    wait_case_done();
  endtask

  task automatic play_case(input string name);
    start_case(name);
    wait_case_done();
  endtask

  task automatic stop_traffic();
    for (int i = 0; i < 2; i++)
      if (drivers[i] != null && drivers[i].status() != process::FINISHED)
        drivers[i].kill();

    // A ring event cut short leaves the ring pins idle
    if (drivers[2] != null && drivers[2].status() != process::FINISHED) begin
      drivers[2].kill();
      ring_shift = 1'b0;
      ring_update = 1'b0;
      ring_din = 1'b0;
    end

    samples_done = 1'b1;
    coefs_done = 1'b1;
    ring_finished = 1'b1;
    case_active = 1'b0;
    ignore_output = 1'b1;
    smp_valid = 1'b0;
    coef_valid = 1'b0;
    out_ready = !out_hold;
    $display("case %s: traffic stopped after %0d beats and %0d output symbols", case_name, smp_accepted, out_symbols);
  endtask

  task automatic apply_reset(input int cycles);
    step();
    rst_n = 1'b0;
    repeat (cycles)
      step();
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Ring, TAP and reset tasks and their runs
  // ==========================================================================

  `include "sic_tb_ctrl.svh"

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic read_knobs();
    void'($value$plusargs("smp_gap=%d", smp_gap_pct));
    void'($value$plusargs("coef_gap=%d", coef_gap_pct));
    void'($value$plusargs("out_stall=%d", out_stall_pct));
    void'($value$plusargs("out_stall_max=%d", out_stall_max));
    if (out_stall_max < 1)
      out_stall_max = 1;
  endtask

  task automatic run_workload();
    print_symbol = 1'b1;
    play_case("workload");
  endtask

  task automatic run_latency();
    play_case("latency");
  endtask

  task automatic run_subbands();
    play_case("subbands");
  endtask

  // Core reset of the minimum length while the reorder buffers are full, then
  // the same case again, which needs every reorder credit back
  task automatic held_reset(input string name);
    start_held_case(name);
    stop_traffic();
    apply_reset(CORE_RESET_CYCLES);
    out_hold = 1'b0;
    repeat (100)
      step();
    play_case(name);
  endtask

  task automatic run_backpressure();
    smp_gap_pct = 10;
    coef_gap_pct = 30;
    out_stall_pct = 2;
    out_stall_max = 120;
    read_knobs();
    play_case("backpressure");
    play_held_case("merge_hold");
    held_reset("merge_hold");
  endtask

  task automatic run_slots();
    play_case("slots");
    count_latency = 1'b0;
    play_case("admission");
  endtask

  task automatic run_smp_last();
    play_case("smp_last");
  endtask

  task automatic run_coef_rules();
    play_case("coef_rules");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":          run_workload();
      "latency":           run_latency();
      "subbands":          run_subbands();
      "backpressure":      run_backpressure();
      "slots":             run_slots();
      "smp_last":          run_smp_last();
      "coef_rules":        run_coef_rules();
      "resets":            run_resets();
      "reset_min":         run_reset_min();
      "mbist":             run_mbist();
      "mbist_stuck":       run_mbist_stuck();
      "mbist_traffic":     run_mbist_traffic();
      "leak_invalid":      run_leak_invalid();
      "ring_status_reset": run_ring_status_reset();
      "mbist_reset_read":  run_mbist_reset_read();
      default:             tb_fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    longint seen;
    longint cycles;
    seen = -1;
    cycles = 0;
    forever begin
      repeat (1000)
        @(posedge clk);
      cycles += 1000;
      if (cycles >= max_cycles)
        tb_fatal($sformatf("watchdog: run still going after %0d clk cycles", cycles));
      if (cycles % watchdog_cycles == 0) begin
        if (progress == seen)
          tb_fatal($sformatf("watchdog: no transfer and no ring or TAP activity for %0d clk cycles (case %s, %0d beats in, %0d words in, %0d ring events, %0d symbols out)",
                             watchdog_cycles, case_name, smp_accepted, coef_accepted, ring_done, out_symbols));
        seen = progress;
      end
    end
  end

  // ==========================================================================
  // Start and dispatch
  // ==========================================================================

  initial begin
    // The design's assertions hold from the first reset on: before it, its
    // registers keep their power-up values, which gate-level runs start at
    // random or all ones, while the synchronized resets take a few clocks to
    // reach them
    $assertoff(0, dut);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    smp_last = 1'b0;
    smp_slot = 1'b0;
    coef_valid = 1'b0;
    coef_data = '0;
    coef_addr = '0;
    coef_last = 1'b0;
    ring_din = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    drive_skew = clk_period * 0.2;
    read_knobs();
    void'($urandom(seed));
    watchdog_cycles = (watchdog_cycles + 999) / 1000 * 1000;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    // Power-up reset of all three domains
    #100.0;
    step();
    tap_trst_n = 1'b1;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    $asserton(0, dut);

    // The ring ignores shifts and updates for two ring_clk cycles after its reset
    repeat (3)
      @(negedge ring_clk);

    // A comma-separated list runs its tests in turn
    do begin
      int comma;
      comma = 0;
      while (comma < test_name.len() && test_name[comma] != ",")
        comma++;
      run_test(test_name.substr(0, comma - 1));
      test_name = (comma + 1 < test_name.len()) ? test_name.substr(comma + 1, test_name.len() - 1) : "";
    end while (test_name.len() > 0);
    finish_run();
  end

endmodule
