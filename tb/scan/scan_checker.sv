// ============================================================================
// scan_checker.sv  Scan pattern source and chain comparison
// ============================================================================

module scan_checker #(
  parameter int CHAINS = 4,
  parameter int DEPTH  = 4096
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Flop taps, written from the chain description before the build
  `include "scan_taps.svh"

  // A delay is only taken as seen when at least this many bits agree
  localparam int MIN_OVERLAP = 64;

  // Every flop is compared with its expected bit in this many final cycles
  localparam int SNAPSHOTS = 32;

  // Chain table
  int length  [CHAINS];
  bit invert  [CHAINS];
  int in_bit  [CHAINS];
  int out_bit [CHAINS];

  // Tap table
  int    tap_chain  [TAPS];
  int    tap_delay  [TAPS];
  bit    tap_parity [TAPS];
  string tap_name   [TAPS];
  bit    tap_wrong  [TAPS];

  // Bits sent and seen, one per shift cycle
  logic [DEPTH-1:0] sent [CHAINS];
  logic [DEPTH-1:0] seen [CHAINS];
  logic [31:0]      lfsr [CHAINS];

  int cycles;
  int flops      [CHAINS];
  int misplaced  [CHAINS];
  int reported;

  // Chain c agrees with a delay of d cycles and inversion p over the
  // cycles from d on. An unknown bit never agrees.
  function automatic bit agrees(int c, int d, bit p);
    logic [DEPTH-1:0] mask;
    logic [DEPTH-1:0] difference;
    mask       = {DEPTH{1'b1}} >> (DEPTH - (cycles - d));
    difference = ((seen[c] >> d) ^ sent[c] ^ {DEPTH{p}}) & mask;
    return difference === '0;
  endfunction

  function automatic string sense(bit p);
    return p ? "inverted" : "direct  ";
  endfunction

  // Compare every flop with the bit it must hold after shift cycle n
  task automatic check_taps(int n);
    logic expected;
    read_taps();
    for (int t = 0; t < TAPS; t++) begin
      expected = sent[tap_chain[t]][n - tap_delay[t]] ^ tap_parity[t];
      if (tap_value[t] !== expected && !tap_wrong[t]) begin
        tap_wrong[t] = 1'b1;
        misplaced[tap_chain[t]]++;
        if (reported < 10)
          $display("SCAN chain %0d flop %0d %s holds %b, expected %b after cycle %0d",
                   tap_chain[t], tap_delay[t], tap_name[t], tap_value[t], expected, n);
        reported++;
      end
    end
  endtask

  initial begin
    string chain_file;
    string tap_file;
    string name;
    int    file;
    int    count;
    int    index;
    int    first;
    int    last;
    int    chain_length;
    int    chain_invert;
    int    extra;
    int    seed;
    int    longest;
    int    failures;

    scan_in  = '0;
    failures = 0;
    reported = 0;

    // Chain table
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL no +chains table given");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", chain_file);
      $finish;
    end
    count   = 0;
    longest = 0;
    while ($fscanf(file, "%d %d %d %d %d", index, first, last, chain_length, chain_invert) == 5) begin
      if (index != count || count >= CHAINS || first >= CHAINS || last >= CHAINS || chain_length < 1) begin
        $display("SCAN FAIL bad chain table line %0d", count);
        $finish;
      end
      in_bit[count]    = first;
      out_bit[count]   = last;
      length[count]    = chain_length;
      invert[count]    = chain_invert[0];
      flops[count]     = 0;
      misplaced[count] = 0;
      longest          = chain_length > longest ? chain_length : longest;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $display("SCAN FAIL %0d chains described, %0d at the ports", count, CHAINS);
      $finish;
    end

    // Tap table, in the order of read_taps
    if (!$value$plusargs("taps=%s", tap_file)) begin
      $display("SCAN FAIL no +taps table given");
      $finish;
    end
    file = $fopen(tap_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", tap_file);
      $finish;
    end
    count = 0;
    while (count < TAPS && $fscanf(file, "%d %d %d %s", index, first, last, name) == 4) begin
      if (index < 0 || index >= CHAINS || first < 1 || first > length[index]) begin
        $display("SCAN FAIL bad tap table line %0d", count);
        $finish;
      end
      tap_chain[count]  = index;
      tap_delay[count]  = first;
      tap_parity[count] = last[0];
      tap_name[count]   = name;
      tap_wrong[count]  = 1'b0;
      flops[index]++;
      count++;
    end
    $fclose(file);
    if (count != TAPS) begin
      $display("SCAN FAIL tap table holds %0d of %0d flops", count, TAPS);
      $finish;
    end

    // Shift length
    extra = 128;
    void'($value$plusargs("extra=%d", extra));
    if (extra < MIN_OVERLAP + SNAPSHOTS)
      extra = MIN_OVERLAP + SNAPSHOTS;
    cycles = longest + extra;
    if (cycles > DEPTH) begin
      $display("SCAN FAIL %0d shift cycles exceed the history depth %0d", cycles, DEPTH);
      $finish;
    end

    // One sequence per chain, so that swapped or shorted chains differ
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h9e3779b9 * (c + 1) ^ seed;
      if (lfsr[c] == 0)
        lfsr[c] = 32'h1;
    end

    // Shift
    // Bits are driven and sampled at the falling edge, half a cycle away
    // from the rising edge at which the chains move.
    wait (start);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++)
        seen[c][n] = scan_out[out_bit[c]];
      if (n >= cycles - SNAPSHOTS)
        check_taps(n);
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c]    = lfsr[c] ^ (lfsr[c] << 13);
        lfsr[c]    = lfsr[c] ^ (lfsr[c] >> 17);
        lfsr[c]    = lfsr[c] ^ (lfsr[c] << 5);
        sent[c][n] = lfsr[c][0];
        scan_in[in_bit[c]] = lfsr[c][0];
      end
    end

    // Compare
    $display("SCAN %0d chains, %0d flops, %0d shift cycles, seed %0d", CHAINS, TAPS, cycles, seed);
    for (int c = 0; c < CHAINS; c++) begin
      int    seen_length;
      bit    seen_invert;
      int    unknown;
      bit    pass;
      string seen_text;

      unknown = 0;
      for (int m = length[c]; m < cycles; m++) begin
        if (seen[c][m] !== 1'b0 && seen[c][m] !== 1'b1)
          unknown++;
      end

      seen_length = -1;
      seen_invert = 1'b0;
      for (int d = 0; d <= cycles - MIN_OVERLAP && seen_length < 0; d++) begin
        for (int p = 0; p < 2 && seen_length < 0; p++) begin
          if (agrees(c, d, p[0])) begin
            seen_length = d;
            seen_invert = p[0];
          end
        end
      end

      if (seen_length < 0)
        seen_text = " none         ";
      else
        seen_text = $sformatf("%5d %s", seen_length, sense(seen_invert));

      pass = unknown == 0 && misplaced[c] == 0 && agrees(c, length[c], invert[c]);
      if (!pass)
        failures++;
      $display("SCAN chain %2d  in %2d  out %2d  expected %5d %s  seen %s  unknown %4d  flops %5d  misplaced %5d  %s",
               c, in_bit[c], out_bit[c], length[c], sense(invert[c]), seen_text,
               unknown, flops[c], misplaced[c], pass ? "PASS" : "FAIL");
    end

    if (failures == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
