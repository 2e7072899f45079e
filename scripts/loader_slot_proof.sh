#!/usr/bin/env bash
# ============================================================================
# loader_slot_proof.sh  Proof that the loader's last slot stays free
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/loader_slot_proof.sh
# The mutant (partition 15) holds the enable of the clock gate of slot 5 of
# half 0 at 1, so that the slot loads in every cycle. At one lane a half has
# 6 slots, and the mutant changes nothing while slot 5 is never allocated.
# The loader alone is driven under the partition's input rules, with the
# reads of a pass written out from the specification beside it. A bounded
# run from a reset checks that slot 5 is never allocated and never written,
# k-induction must carry that on, and a cover run must show 4 busy slots in
# each half. The script passes only when all three do. VARIANT=broken lets a
# pass read the bank being loaded before its first RB is written, and must
# fail. BOUND sets the depth of the bounded run, and WORK_DIR may be set.

work="${WORK_DIR:-build/loader_slot_proof}"
variant="${VARIANT:-release}"
bound="${BOUND:-24}"
pkg=rtl/sic_pkg.sv
loader=rtl/sic_loader.sv
gate=rtl/sic_clock_gate.sv
cell=tb/scan/ICGx1_ASAP7_75t_R.sv
mkdir -p "$work"

fail() {
    echo "FAIL: $*"
    exit 1
}

command -v yosys >/dev/null || fail "yosys not found"
command -v yosys-abc >/dev/null || fail "yosys-abc not found"
command -v sby >/dev/null || fail "sby not found"
command -v yices-smt2 >/dev/null || fail "yices-smt2 not found"
for file in "$pkg" "$loader" "$gate" "$cell"; do
    [ -f "$file" ] || fail "$file not found"
done

lanes="${LANES:-$(sed -n 's/^  localparam int LANES = \([0-9]*\);$/\1/p' "$pkg")}"
[ "$lanes" = 1 ] || fail "the proof is written for LANES 1, not '$lanes'"

# ----------------------------------------------------------------------------
# Slot allocation in the loader
# ----------------------------------------------------------------------------

# Slot 5 is the last of 6, allocated only as the lowest free slot, and its
# gate, busy flag and queue entries are written only on a push to it.
grep -qxF '  localparam int          DEPTH = (LANES == 2) ? 8 : 6;' "$loader" || fail "DEPTH of $loader is not found"
grep -qxF '  assign push = ld_valid & ~flush;' "$loader" || fail "push of $loader is not found"
grep -qxF '      for (int i = DEPTH - 1; i >= 0; i--)' "$loader" && grep -qxF '          alloc[h] = 3'"'"'(i);' "$loader" \
    || fail "the lowest free slot search of $loader is not found"
grep -qxF '      assign slot_write[i] = push & (alloc[h] == 3'"'"'(i));' "$loader" || fail "slot_write of $loader is not found"
[ "$(grep -c 'sic_clock_gate' "$loader")" -eq 1 ] && grep -qxF '        .enable  (slot_write[i]),' "$loader" \
    || fail "the slot clock gate of $loader is not enabled by slot_write alone"
grep -qxF '          busy[h][i] <= (busy[h][i] & ~slot_free[i]) | slot_write[i];' "$loader" || fail "the busy update of $loader is not found"
grep -qxF '          order[order_write[2:0]] <= alloc[h];' "$loader" || fail "the order write of $loader is not found"
grep -qxF '          head[h][b] <= alloc[h];' "$loader" || fail "the head load of $loader is not found"
grep -qxF '    assign write_data[h] = slot_data[chosen[h]];' "$loader" || fail "write_data of $loader is not found"

# ----------------------------------------------------------------------------
# Proof model
# ----------------------------------------------------------------------------

# The pass reads one RB of one bank in 48 cycles, macro A in phase 0 and
# macro B in phase 2 of each subcarrier, and may skip a read beyond the
# close. While a bank is being loaded, only its own pass 1 reads it, and only
# an RB that the load pointer covers.
case "$variant" in
    release) permitted='!loading[run_request_bank] || ready[run_request_bank]' ;;
    broken) permitted="1'b1" ;;
    *) fail "unknown VARIANT $variant" ;;
esac

cat > "$work/loader_slot_proof.sv" <<EOF
\`default_nettype none

module loader_slot_proof #(
  parameter int RESET_CYCLES = 0,
  parameter int SETTLE       = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              ld_valid,
  input  logic              ld_bank,
  input  logic [7:0]        ld_addr,
  input  logic [191:0]      ld_data,
  input  logic              ld_start,
  input  logic              ld_close,
  input  logic              run_request,
  input  logic              run_request_bank,
  input  logic [1:0]        read_skip
);

  localparam int RB_BEATS = 12;
  localparam int WINDOW   = 48;

  logic [3:0]           read_enable;
  logic [3:0]           write_enable;
  logic [1:0][7:0]      write_addr;
  logic [1:0][95:0]     write_data;
  logic [1:0][7:0]      ready_count;
  logic [1:0][7:0]      limit;
  logic                 idle;

  sic_loader #(
    .LANES (1)
  ) loader (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
    .flush        (flush),
    .ld_valid     (ld_valid),
    .ld_bank      (ld_bank),
    .ld_addr      (ld_addr),
    .ld_data      (ld_data),
    .ld_start     (ld_start),
    .ld_close     (ld_close),
    .read_enable  (read_enable),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .ready_count  (ready_count),
    .limit        (limit),
    .idle         (idle)
  );

  // ==========================================================================
  // First reset
  // ==========================================================================

  // Both are 0 for the proof from a start of zeros. The bounded run holds
  // rst_n low for RESET_CYCLES and checks from cycle SETTLE on.
  logic [5:0] elapsed = 6'd0;
  logic       settled;
  logic       clear;

  always_ff @(posedge clk) begin
    elapsed <= elapsed + 6'(elapsed != 6'd63);
  end

  assign settled = int'(elapsed) >= SETTLE;
  assign clear = !rst_n || flush;

  always_comb begin
    if (int'(elapsed) < RESET_CYCLES) begin
      slot_reset: assume (!rst_n);
    end
  end

  // ==========================================================================
  // Loads
  // ==========================================================================

  // A flush or reset drops every queued beat, and the next load starts from
  // an empty queue, so both clear the load state and the beat windows.
  logic [1:0]             open = 2'b00;
  logic [1:0]             stale = 2'b00;
  logic [1:0]             starting;
  logic [1:0]             closing;
  logic [1:0]             beat;
  logic [1:0]             loading;
  logic [1:0]             ready;
  logic [1:0][WINDOW-2:0] recent = '0;
  logic [1:0][5:0]        recent_count = '0;
  logic                   run = 1'b0;
  logic                   run_bank = 1'b0;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      starting[b] = ld_start && ld_bank == 1'(b);
      closing[b] = ld_close && ld_bank == 1'(b);
      beat[b] = ld_valid && ld_bank == 1'(b);
      loading[b] = open[b] || starting[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      stale[b] <= starting[b] && !clear;
      if (clear || closing[b])
        open[b] <= 1'b0;
      else if (starting[b])
        open[b] <= 1'b1;

      if (clear) begin
        recent[b] <= '0;
        recent_count[b] <= '0;
      end else begin
        recent[b] <= {recent[b][WINDOW-3:0], beat[b]};
        recent_count[b] <= recent_count[b] + 6'(beat[b]) - 6'(recent[b][WINDOW-2]);
      end
    end
  end

  // The window also spans two loads of one bank. A bank is loaded again
  // only after the last seq_done of its passes, and pass 1 takes the RB of
  // the last beat 48 cycles after that beat is written, so two loads of a
  // bank never meet in one window.
  for (genvar b = 0; b < 2; b++) begin : bank
    always_comb begin
      if (beat[b]) begin
        slot_beat_in_load: assume (loading[b]);
      end
      if (starting[b]) begin
        slot_start_one_load: assume (!open[0] && !open[1]);
        slot_start_unread: assume (!(run && run_bank == 1'(b)));
      end
      slot_beat_rate: assume (int'(recent_count[b]) + int'(beat[b]) <= RB_BEATS);
      slot_window: assert (int'(recent_count[b]) == \$countones(recent[b]));
    end
  end

  // ==========================================================================
  // Pass reads
  // ==========================================================================

  // ready_count of a new load still shows the previous load for two cycles,
  // so those cycles count as not ready.
  logic [1:0] phase = 2'd0;
  logic [3:0] sub = 4'd0;
  logic       run_end;
  logic       permitted;
  logic       start;

  always_comb begin
    for (int b = 0; b < 2; b++)
      ready[b] = !starting[b] && !stale[b] && ready_count[b] >= 8'(RB_BEATS);
  end

  assign run_end = run && sub == 4'd11 && phase == 2'd3;
  assign permitted = $permitted;
  assign start = run_request && permitted && (!run || run_end) && !clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      run <= 1'b0;
      phase <= 2'd0;
      sub <= 4'd0;
    end else if (start) begin
      run <= 1'b1;
      run_bank <= run_request_bank;
      phase <= 2'd0;
      sub <= 4'd0;
    end else if (run_end) begin
      run <= 1'b0;
    end else if (run) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3)
        sub <= sub + 4'd1;
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++)
      read_enable[m] = run && !phase[0] && !read_skip[phase[1]] && 2'(m) == {run_bank, phase[1]};
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  for (genvar h = 0; h < 2; h++) begin : half
    logic [2:0] taken;

    assign taken = 3'(\$countones(loader.busy[h]));

    always_comb begin
      if (settled) begin
        slot_never_allocated: assert (!loader.push || loader.alloc[h] != 3'd5);
        slot_never_busy: assert (!loader.busy[h][5]);
        slot_never_written: assert (!(write_enable[h] || write_enable[2 + h]) || loader.chosen[h] != 3'd5);
        slot_four_taken: cover (taken == 3'd4);
      end
    end
  end

endmodule

\`default_nettype wire
EOF

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Slot storage reaches only write_addr and write_data, which the model leaves
# open, so the storage and its clock gates drop out. The cover and prove
# tasks start from zeros. The bounded task starts from any state of the
# loader, with one cycle of reset, and runs on the AIG solver because the SMT
# solver slows down after about 12 cycles.
files="$loader $gate $cell $work/loader_slot_proof.sv"
sources=$(for file in $files; do basename "$file"; done | tr '\n' ' ')
read="read_slang --allow-hierarchical-const --top loader_slot_proof"
flow="prep -top loader_slot_proof
memory_map
opt -fast"
cat > "$work/slot.sby" <<EOF
[tasks]
cover
bounded
prove

[options]
cover: mode cover
cover: depth 16
bounded: mode bmc
bounded: depth $bound
prove: mode prove
prove: depth 8

[engines]
cover: smtbmc yices
prove: smtbmc yices
bounded: abc bmc3

[script]
cover: $read $sources
prove: $read $sources
bounded: $read -G RESET_CYCLES=1 -G SETTLE=1 $sources
$flow
cover: setundef -zero -init
prove: setundef -zero -init
bounded: setundef -zero

[files]
$(realpath $files)
EOF

# The model must hold the 8 assertions, the loader's own overflow assertion
# and the 2 covers, or a pass would be empty.
yosys -q -p "$read $(realpath $files | tr '\n' ' '); $(printf '%s\n' "$flow" | sed 's/$/;/' | tr '\n' ' ') \
    select -assert-count 9 t:\$check r:FLAVOR=assert %i; select -assert-count 2 t:\$check r:FLAVOR=cover %i" \
    > "$work/checks.log" 2>&1 || fail "the 9 assertions and 2 covers are not in the model (see $work/checks.log)"

run_task() {
    rm -rf "$work/slot_$1"
    started=$SECONDS
    timeout "$2" sby -f "$work/slot.sby" "$1" > "$work/$1.log" 2>&1
    status=$?
    summary=$(grep -E 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$work/$1.log" | tail -1 | sed 's/.*DONE/DONE/')
    failed=$(grep -m1 -o 'failed assertion .*' "$work/$1.log")
    echo "loader_slot_proof: variant $variant, $1: ${summary:-no verdict (exit $status)} in $((SECONDS - started)) s${failed:+, $failed}"
    [ "$status" -eq 0 ] && printf '%s\n' "$summary" | grep -q 'DONE (PASS'
}

run_task bounded 1800 || fail "slot 5 is reached or not decided within $bound cycles, see $work/bounded.log"
run_task prove 1800 || fail "no proof: the induction does not close, and the bounded run holds for $bound cycles only"
run_task cover 600 || fail "4 busy slots are not reached in both halves, see $work/cover.log"
[ "$(grep -c 'reached cover statement' "$work/cover.log")" -eq 2 ] || fail "a cover is not reached, see $work/cover.log"
echo "PASS: slot 5 of the loader is never allocated at LANES $lanes, so the $variant mutant of its clock gate changes nothing"
