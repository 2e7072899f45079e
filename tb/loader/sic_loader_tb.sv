// ============================================================================
// sic_loader_tb.sv  Randomized load and read stress of the loader
// ============================================================================

module sic_loader_tb #(
  parameter int LANES = 2
);

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               ld_valid = 1'b0;
  logic               ld_bank = 1'b0;
  logic [7:0]         ld_addr = '0;
  logic [191:0]       ld_data = '0;
  logic [3:0]         read_enable = '0;
  logic [3:0]         write_enable;
  logic [1:0][7:0]    write_addr;
  logic [1:0][95:0]   write_data;
  logic [1:0][7:0]    ready_count;
  logic [1:0][7:0]    limit;
  logic               idle;

  sic_loader #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
    .flush        (1'b0),
    .ld_valid     (ld_valid),
    .ld_bank      (ld_bank),
    .ld_addr      (ld_addr),
    .ld_data      (ld_data),
    .ld_start     (1'b0),
    .ld_close     (1'b0),
    .read_enable  (read_enable),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .ready_count  (ready_count),
    .limit        (limit),
    .idle         (idle)
  );

  always #1 clk = ~clk;

  // ==========================================================================
  // Write checker
  // ==========================================================================

  // Beat n of bank b carries {b, n} in both halves, so every write is checked
  // for order, address and data.
  int pushed [2];
  int written [2][2];
  int errors;
  int most_taken;

  function automatic logic [95:0] word(input int bank, input int index);
    return {80'(bank), 16'(index)};
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      for (int h = 0; h < 2; h++) begin
        if ($countones(dut.busy[h]) > most_taken)
          most_taken = $countones(dut.busy[h]);
        for (int b = 0; b < 2; b++) begin
          if (write_enable[2 * b + h]) begin
            if (write_addr[h] != 8'(written[b][h]) || write_data[h] != word(b, written[b][h])) begin
              errors++;
              $display("ERROR: bank %0d half %0d write %0d: address %0d, data %h", b, h, written[b][h], write_addr[h], write_data[h]);
            end
            written[b][h]++;
          end
        end
      end
    end
  end

  function automatic int written_both(input int bank);
    return (written[bank][0] < written[bank][1]) ? written[bank][0] : written[bank][1];
  endfunction

  // ==========================================================================
  // Pass reads
  // ==========================================================================

  // A run reads one RB of one bank, macro A and B on alternate cycles at two
  // lanes and every other cycle at one. Pass 1 reads an RB of the bank being
  // loaded only once all its beats are written. Later passes read a bank
  // whose load is complete, and a bank is loaded again only after its runs.
  int run_left;
  int run_bank;
  int phase;
  int load_bank;
  int load_first [2];
  int load_beats [2];
  int load_read [2];
  bit load_closed [2];

  task automatic read_cycle();
    read_enable = '0;
    if (run_left == 0 && $urandom_range(3) != 0) begin
      int bank;
      int ready;
      int rbs;

      bank = $urandom_range(1);
      ready = (written_both(bank) - load_first[bank]) / 12;
      rbs = (load_beats[bank] + 11) / 12;
      if (load_closed[bank] && written_both(bank) - load_first[bank] == load_beats[bank])
        ready = rbs;
      if (load_read[bank] < ready || (load_closed[bank] && load_read[bank] == rbs && rbs > 0)) begin
        if (load_read[bank] < ready)
          load_read[bank]++;
        run_left = 48 / LANES;
        run_bank = bank;
        phase = 0;
      end
    end
    if (run_left > 0) begin
      if (LANES == 2)
        read_enable[2 * run_bank + phase % 2] = 1'b1;
      else if (phase % 2 == 0)
        read_enable[2 * run_bank + (phase / 2) % 2] = 1'b1;
      phase++;
      run_left--;
    end
  endtask

  // ==========================================================================
  // Loads
  // ==========================================================================

  // A bank takes at most 12 beats in any 48 cycles, as the top spaces a
  // partition's RBs, and the next load goes to the other bank once that
  // bank's previous beats are all written and no run reads it.
  int seed = 1;
  int cycles = 200000;
  int recent [2][$];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    load_bank = 0;

    #5 rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      int other;

      @(negedge clk);
      #0.1;
      ld_valid = 1'b0;
      for (int b = 0; b < 2; b++)
        while (recent[b].size() > 0 && recent[b][0] <= cycle - 48)
          void'(recent[b].pop_front());

      other = 1 - load_bank;
      if ($urandom_range(39) == 0 && load_beats[load_bank] > 0 && written_both(other) == pushed[other] &&
          !(run_left > 0 && run_bank == other)) begin
        load_closed[load_bank] = 1'b1;
        load_bank = other;
        load_closed[other] = 1'b0;
        load_beats[other] = 0;
        load_read[other] = 0;
        load_first[other] = pushed[other];
      end

      read_cycle();

      if (recent[load_bank].size() < 12 && $urandom_range(7) != 0) begin
        ld_valid = 1'b1;
        ld_bank = 1'(load_bank);
        ld_addr = 8'(pushed[load_bank]);
        ld_data = {word(load_bank, pushed[load_bank]), word(load_bank, pushed[load_bank])};
        pushed[load_bank]++;
        load_beats[load_bank]++;
        recent[load_bank].push_back(cycle);
      end
    end

    // Drain with the reads stopped
    @(negedge clk);
    ld_valid = 1'b0;
    read_enable = '0;
    repeat (20)
      @(negedge clk);

    $display("FIGURE loader_lanes %0d", LANES);
    $display("FIGURE loader_slots_taken %0d of %0d", most_taken, $bits(dut.busy[0]));
    $display("beats pushed %0d / %0d, written %0d %0d / %0d %0d", pushed[0], pushed[1],
             written[0][0], written[0][1], written[1][0], written[1][1]);
    for (int b = 0; b < 2; b++)
      if (written[b][0] != pushed[b] || written[b][1] != pushed[b])
        errors++;
    if (errors != 0 || !idle)
      $fatal(1, "LOADER STRESS FAIL: %0d errors, idle %0d", errors, idle);
    $display("LOADER STRESS PASS");
    $finish;
  end

endmodule
