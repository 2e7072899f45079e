// ============================================================================
// sic_part_tb.sv  Partition testbench at the partition pins
// ============================================================================

`timescale 1ns / 1ps

module sic_part_tb #(
  parameter int LANES = 1
);

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic          clk;
  logic          rst_n;
  logic          ld_valid;
  logic          ld_bank;
  logic [7:0]    ld_addr;
  logic [191:0]  ld_data;
  logic          ld_start;
  logic          ld_close;
  logic          cw_valid;
  logic          cw_bank;
  logic [6:0]    cw_addr;
  logic [63:0]   cw_data;
  logic          cw_credit;
  logic          seq_valid;
  logic          seq_bank;
  logic          seq_first;
  logic          seq_last;
  logic          seq_out_en;
  logic          seq_clear;
  logic          seq_wh_bank;
  logic [4:0]    seq_num_rb;
  logic [1:0]    seq_qam;
  logic [7:0]    seq_step;
  logic          seq_flush;
  logic          seq_credit;
  logic          seq_done;
  logic          seq_idle;
  logic          eq_valid;
  logic [31:0]   eq_data;
  logic [1:0]    eq_credit;
  logic          bist_mode;
  logic          bist_write;
  logic          bist_read;
  logic [7:0]    bist_addr;
  logic [15:0]   bist_pattern;
  logic          bist_invert;
  logic          bist_clear;
  logic [4:0]    bist_fail;
  logic [39:0]   bist_fail_addr;
  logic          test_mode;
  logic          scan_en;
  logic [3:0]    scan_in;
  logic [3:0]    scan_out;

  sic_part #(.LANES(LANES)) dut (.*);

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int      RB_CYCLES     = 48 / LANES;
  localparam int      ADMIT_LEAD    = 600;
  localparam int      SEQ_CREDITS   = 2;
  localparam int      CW_CREDITS    = 4;
  localparam int      EQ_CREDITS    = 36;
  localparam int      COEF_WORDS    = 80;
  localparam int      RESET_CYCLES  = 16;
  localparam int      ERROR_LIMIT   = 20;

  // A pass in flight must end within the load of a full symbol and two
  // passes of 20 RBs after the last seq_done
  localparam int      STALL_CYCLES  = 960 + 2 * 20 * RB_CYCLES;

  // The top issues pass 1 about six cycles after the first beat reaches partition 0
  localparam int      ISSUE_LAG     = 6;

  // Subbands whose last RB falls to partition 0
  localparam int      SUBBANDS[7]   = '{1, 5, 9, 13, 17, 21, 41};

  realtime     drive_skew   = 0.2;
  string       test_name    = "";
  string       trace_path   = "";
  int unsigned seed         = 1;
  int          symbol_count = 12;
  longint      max_cycles   = 200000;

  // ==========================================================================
  // Clock, errors and run end
  // ==========================================================================

  initial begin
    clk = 1'b0;
    #0.37;
    forever begin
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
    end
  end

  longint cycle  = 0;
  int     errors = 0;
  int     trace  = 0;

  always @(posedge clk)
    cycle++;

  task automatic tb_fail(input string msg);
    errors++;
    $display("ERROR: %s (cycle %0d, at %0.3f ns)", msg, cycle, $realtime);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic finish_run();
    if (trace != 0)
      $fclose(trace);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    forever
      @(posedge clk);
  endtask

  task automatic step();
    @(posedge clk);
    #(drive_skew);
  endtask

  // ==========================================================================
  // Symbols
  // ==========================================================================

  typedef struct {
    int           bank;
    int           num_rb;
    int           rbs;
    int           passes;
    bit           clear;
    bit           wh_bank;
    int           qam;
    logic [23:0]  steps;
    longint       first_beat;
    longint       last_beat;
    int           issued;
    int           done;
    int           outputs;
  } symbol_t;

  symbol_t symbols[$];
  int      pass_symbols[$];
  int      output_symbols[$];

  function automatic int local_rbs(input int num_rb);
    return (num_rb + 3) / 4;
  endfunction

  function automatic int schedule_left(input int number);
    return (symbols[number].passes - symbols[number].done) * RB_CYCLES * symbols[number].rbs;
  endfunction

  function automatic int expected_outputs(input int number);
    return 12 * symbols[number].rbs;
  endfunction

  task automatic add_symbol(input int num_rb, input int passes, input bit clear, input bit wh_bank, input int qam,
                            input logic [23:0] steps);
    symbol_t symbol;
    symbol.bank = symbols.size() % 2;
    symbol.num_rb = num_rb;
    symbol.rbs = local_rbs(num_rb);
    symbol.passes = passes;
    symbol.clear = clear;
    symbol.wh_bank = wh_bank;
    symbol.qam = qam;
    symbol.steps = steps;
    symbol.first_beat = -1;
    symbol.last_beat = -1;
    symbol.issued = 0;
    symbol.done = 0;
    symbol.outputs = 0;
    symbols.push_back(symbol);
  endtask

  // ==========================================================================
  // Pass commands, done pulses and output
  // ==========================================================================

  int seq_credits = SEQ_CREDITS;
  int eq_owed     = 0;
  int eq_seen     = 0;

  // Commands go in admission order, each pass once the last one has gone
  initial begin
    int number;
    int pass;
    seq_valid = 1'b0;
    seq_flush = 1'b0;
    {seq_bank, seq_first, seq_last, seq_out_en, seq_clear, seq_wh_bank} = '0;
    seq_num_rb = '0;
    seq_qam = '0;
    seq_step = '0;
    wait (rst_n);
    number = 0;
    forever begin
      step();
      seq_valid = 1'b0;
      if (number < symbols.size() && symbols[number].first_beat >= 0 && cycle >= symbols[number].first_beat + ISSUE_LAG
          && seq_credits > 0) begin
        pass = symbols[number].issued + 1;
        seq_valid = 1'b1;
        seq_bank = symbols[number].bank[0];
        seq_first = pass == 1;
        seq_last = pass == symbols[number].passes;
        seq_out_en = pass == symbols[number].passes;
        seq_clear = pass == 1 && symbols[number].clear;
        seq_wh_bank = symbols[number].wh_bank;
        seq_num_rb = 5'(symbols[number].rbs);
        seq_qam = 2'(symbols[number].qam);
        seq_step = symbols[number].steps[8 * (pass - 1) +: 8];
        seq_credits--;
        pass_symbols.push_back(number);
        symbols[number].issued++;
        if (symbols[number].issued == symbols[number].passes) begin
          output_symbols.push_back(number);
          number++;
        end
      end
    end
  end

  // Each done pulse retires the oldest pass in flight. A missing one stops
  // the run at once, because a stalled pass holds back every later load.
  longint last_done    = 0;
  longint longest_wait = 0;

  always @(posedge clk) begin
    if (!rst_n || seq_done || pass_symbols.size() == 0)
      last_done = cycle;
    if (cycle - last_done > longest_wait)
      longest_wait = cycle - last_done;
    if (cycle - last_done > STALL_CYCLES) begin
      tb_fail($sformatf("no seq_done for %0d cycles with %0d passes in flight", STALL_CYCLES, pass_symbols.size()));
      finish_run();
    end
    if (rst_n) begin
      if (seq_credit)
        seq_credits++;
      if (seq_done) begin
        if (pass_symbols.size() == 0)
          tb_fail("seq_done with no pass in flight");
        else begin
          int number;
          number = pass_symbols.pop_front();
          symbols[number].done++;
        end
      end
      if (seq_credits > SEQ_CREDITS)
        tb_fail($sformatf("seq_credit returned %0d credits, more than the %0d issued", seq_credits, SEQ_CREDITS));
    end
  end

  // Two reorder entries are freed for every two subcarriers taken, as the
  // merge does
  always @(posedge clk) begin
    if (rst_n && eq_valid) begin
      if ($isunknown(eq_data))
        tb_fail($sformatf("eq_data %h unknown", eq_data));
      if (output_symbols.size() == 0)
        tb_fail($sformatf("eq_valid with no symbol due, eq_data %h", eq_data));
      else begin
        int number;
        number = output_symbols[0];
        if (symbols[number].done < symbols[number].passes - 1)
          tb_fail($sformatf("symbol %0d: output before its last pass", number));
        symbols[number].outputs++;
        if (symbols[number].outputs == expected_outputs(number))
          void'(output_symbols.pop_front());
      end
      if (trace != 0)
        $fdisplay(trace, "Z %08h", eq_data);
      eq_owed++;
      eq_seen++;
    end
  end

  initial begin
    eq_credit = 2'd0;
    forever begin
      step();
      if (eq_owed >= 2) begin
        eq_credit = 2'd2;
        eq_owed -= 2;
      end
      else
        eq_credit = 2'd0;
    end
  end

  // ==========================================================================
  // Coefficient words
  // ==========================================================================

  task automatic write_coefs();
    int credits;
    int taken;
    credits = CW_CREDITS;
    taken = 0;
    for (int bank = 0; bank < 2; bank++)
      for (int addr = 0; addr < COEF_WORDS; addr++) begin
        while (credits == 0) begin
          cw_valid = 1'b0;
          step();
          if (cw_credit)
            credits++;
        end
        cw_valid = 1'b1;
        cw_bank = bank[0];
        cw_addr = 7'(addr);
        cw_data = {$urandom, $urandom};
        if (trace != 0)
          $fdisplay(trace, "W %0d %0d %016h", bank, addr, cw_data);
        step();
        credits--;
        if (cw_credit)
          credits++;
      end
    cw_valid = 1'b0;
    while (credits < CW_CREDITS) begin
      step();
      if (cw_credit)
        credits++;
    end
  endtask

  // ==========================================================================
  // Loads
  // ==========================================================================

  // A symbol is admitted after the last beat of the one before, once the
  // symbol before that has finished with the bank, and once the one in
  // flight has no more than ADMIT_LEAD cycles of its passes not yet done.
  // The count takes every unfinished pass whole, so no symbol comes earlier
  // than the top would admit it.
  task automatic admit_wait(input int number);
    forever begin
      if ((number < 1 || (symbols[number - 1].last_beat >= 0 && cycle > symbols[number - 1].last_beat))
          && (number < 2 || symbols[number - 2].done == symbols[number - 2].passes)
          && (number < 1 || schedule_left(number - 1) <= ADMIT_LEAD))
        return;
      step();
    end
  endtask

  // Global RB r arrives in beats 12r to 12r + 11, and partition 0 holds the
  // RBs with r mod 4 = 0
  task automatic load_symbol(input int number);
    int beats;
    int rb;
    beats = 12 * symbols[number].num_rb;
    if (trace != 0)
      $fdisplay(trace, "P %0d %0d %0d %0d %0d %0d %06h", number, symbols[number].rbs, symbols[number].passes,
                symbols[number].clear, symbols[number].wh_bank, symbols[number].qam, symbols[number].steps);
    for (int beat = 0; beat < beats; beat++) begin
      rb = beat / 12;
      ld_valid = rb % 4 == 0;
      ld_bank = symbols[number].bank[0];
      ld_addr = 8'(12 * (rb / 4) + beat % 12);
      for (int word = 0; word < 6; word++)
        ld_data[32 * word +: 32] = $urandom;
      ld_start = beat == 0;
      ld_close = beat == beats - 1;
      if (beat == 0)
        symbols[number].first_beat = cycle;
      if (beat == beats - 1)
        symbols[number].last_beat = cycle;
      if (ld_valid && trace != 0)
        $fdisplay(trace, "Y %0d %0d %048h", number, ld_addr, ld_data);
      step();
    end
    ld_valid = 1'b0;
    ld_start = 1'b0;
    ld_close = 1'b0;
  endtask

  task automatic run_symbols();
    longint start;
    for (int number = 0; number < symbols.size(); number++) begin
      admit_wait(number);
      load_symbol(number);
    end

    start = cycle;
    while (cycle - start < 20000 && !(output_symbols.size() == 0 && pass_symbols.size() == 0
                                       && symbols[symbols.size() - 1].issued == symbols[symbols.size() - 1].passes)) begin
      step();
    end
    repeat (50)
      step();

    foreach (symbols[number]) begin
      if (symbols[number].done != symbols[number].passes)
        tb_fail($sformatf("symbol %0d: %0d seq_done pulses, expected %0d", number, symbols[number].done,
                          symbols[number].passes));
      if (symbols[number].outputs != expected_outputs(number))
        tb_fail($sformatf("symbol %0d: %0d output subcarriers, expected %0d", number, symbols[number].outputs,
                          expected_outputs(number)));
    end
    if (!seq_idle)
      tb_fail("seq_idle low after the last symbol");
    $display("%0d symbols, %0d passes, %0d output subcarriers, end at cycle %0d, longest wait for seq_done %0d cycles",
             symbols.size(), pass_count(), eq_seen, cycle, longest_wait);
  endtask

  function automatic int pass_count();
    int count;
    count = 0;
    foreach (symbols[number])
      count += symbols[number].done;
    return count;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // The bench checks the loader's assertions, one seq_done for every pass, no
  // wait of more than STALL_CYCLES for it, and 12 outputs for every local RB.
  // The values are checked against the model from the trace (+trace=FILE) by
  // part_check.py. Coefficient writes during traffic, seq_flush, the MBIST
  // pins and withheld reorder credits are not exercised.

  // A and C in bank 0, B in bank 1, three local RBs each. C is admitted as
  // soon as A's passes are done and B's load is through, which at two lanes
  // is while B's pass 1 reads bank 1.
  task automatic run_loader_burst();
    add_symbol(9, 2, 1'b1, 1'b0, 3, 24'h4080ff);
    add_symbol(9, 3, 1'b0, 1'b1, 2, 24'h304060);
    add_symbol(9, 2, 1'b0, 1'b0, 1, 24'h2050a0);
    run_symbols();
    $display("symbol C admitted at cycle %0d, B's last beat at cycle %0d", symbols[2].first_beat,
             symbols[1].last_beat);

    // At one lane A's passes take twice as long, so C waits for them
    if (LANES == 2 && symbols[2].first_beat != symbols[1].last_beat + 1)
      tb_fail("symbol C not admitted in the cycle after B's last beat");
  endtask

  // Back-to-back symbols of 4k + 1 RBs, then of any size
  task automatic run_loader_random();
    int num_rb;
    for (int number = 0; number < symbol_count; number++) begin
      if (number < symbol_count / 2)
        num_rb = SUBBANDS[$urandom_range(0, 6)];
      else
        num_rb = $urandom_range(1, 80);
      add_symbol(num_rb, $urandom_range(1, 3), number == 0 || $urandom_range(0, 7) == 0, 1'($urandom_range(0, 1)),
                 $urandom_range(0, 3), {$urandom_range(0, 255), $urandom_range(0, 255), $urandom_range(0, 255)});
      $display("symbol %0d: NUM_RB %0d, %0d local RBs, %0d passes", number, num_rb, symbols[number].rbs,
               symbols[number].passes);
    end
    run_symbols();
  endtask

  // ==========================================================================
  // Start and dispatch
  // ==========================================================================

  initial begin
    longint cycles;
    cycles = 0;
    forever begin
      @(posedge clk);
      cycles++;
      if (cycles >= max_cycles) begin
        tb_fail($sformatf("watchdog: run still going after %0d cycles", cycles));
        finish_run();
      end
    end
  end

  initial begin
    rst_n = 1'b0;
    {ld_valid, ld_bank, ld_start, ld_close} = '0;
    ld_addr = '0;
    ld_data = '0;
    cw_valid = 1'b0;
    cw_bank = 1'b0;
    cw_addr = '0;
    cw_data = '0;
    {bist_mode, bist_write, bist_read, bist_invert, bist_clear} = '0;
    bist_addr = '0;
    bist_pattern = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("symbols=%d", symbol_count));
    void'($value$plusargs("trace=%s", trace_path));
    void'($urandom(seed));
    if (trace_path != "") begin
      trace = $fopen(trace_path, "w");
      if (trace == 0)
        tb_fail($sformatf("trace file %s cannot be opened", trace_path));
    end
    $display("test %s, seed %0d, LANES %0d", test_name, seed, LANES);

    repeat (RESET_CYCLES)
      step();
    rst_n = 1'b1;
    repeat (4)
      step();
    write_coefs();

    case (test_name)
      "loader_burst":  run_loader_burst();
      "loader_random": run_loader_random();
      default:         tb_fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
