#!/usr/bin/env bash
# ============================================================================
# tag_mutant_proof.sh  Equivalence proof of the update tag mutant
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/tag_mutant_proof.sh
# The mutant (partition 10) holds start at 1 as the condition of the load of
# upd_tag in sic_update, so that upd_tag follows tag one cycle late. A copy of
# sic_update holds the mutant's upd_tag beside the original, joined to
# sic_pass_ctrl as in sic_part with every other input free. k-induction
# shows that the two are equal in every cycle with upd_valid, the only cycle
# in which the coefficient controller takes upd_tag. A bounded run from any
# power-up state with a first reset of 16 cycles shows the same checks in
# cycles 19 to 22. VARIANT=broken ends each RB after six subcarriers, which
# is not equivalent, and must fail. LANES sets the lane count in a copy of
# the package, and WORK_DIR may be set.

work="${WORK_DIR:-build/tag_mutant_proof}"
variant="${VARIANT:-release}"
pkg=rtl/sic_pkg.sv
update=rtl/sic_update.sv
datapath=rtl/sic_datapath.sv
pass=rtl/sic_pass_ctrl.sv
coef=rtl/sic_coef_ctrl.sv
part=rtl/sic_part.sv
submodules="rtl/sic_booth.sv rtl/sic_csa_tree.sv rtl/sic_adder.sv rtl/sic_cmul.sv rtl/sic_slicer.sv rtl/sic_lane.sv"
mkdir -p "$work"

fail() {
    echo "FAIL: $*"
    exit 1
}

command -v yosys >/dev/null || fail "yosys not found"
command -v sby >/dev/null || fail "sby not found"
command -v yices-smt2 >/dev/null || fail "yices-smt2 not found"
for file in "$pkg" "$update" "$datapath" "$pass" "$coef" "$part" $submodules; do
    [ -f "$file" ] || fail "$file not found"
done

lanes="${LANES:-$(sed -n 's/^  localparam int LANES = \([0-9]*\);$/\1/p' "$pkg")}"
case "$lanes" in
    1 | 2) ;;
    *) fail "LANES must be 1 or 2, not '$lanes'" ;;
esac

# ----------------------------------------------------------------------------
# Load and uses of upd_tag
# ----------------------------------------------------------------------------

# The mutant is written out below as a register loaded from tag in every
# cycle. That is the mutant only while upd_tag has exactly one load, from tag
# under 'if (start)' in a clocked block without reset or else load.
others=$(grep -nw -e upd_tag -e tag "$update" | grep -v -e ':[[:space:]]*//' \
         -e ':  input  logic \[TAG_W-1:0\] tag,$' -e ':  output logic \[TAG_W-1:0\] upd_tag,$' -e ':      upd_tag <= tag;$')
[ -z "$others" ] || fail "upd_tag or tag has other uses in $update: $others"
[ "$(grep -c '^      upd_tag <= tag;$' "$update")" -eq 1 ] || fail "the load of upd_tag is not found"
load_block=$(awk '/^  always_ff/ { block = "" } { block = block $0 "\n" } /^  end$/ { if (block ~ /upd_tag <= tag;/) printf "%s", block }' "$update")
[ "$(printf '%s\n' "$load_block" | sed -n 1p)" = "  always_ff @(posedge clk) begin" ] || fail "upd_tag is not loaded in a block on posedge clk"
[ "$(printf '%s\n' "$load_block" | sed -n 2p)" = "    if (start) begin" ] || fail "upd_tag is not loaded under 'if (start) begin'"
printf '%s\n' "$load_block" | grep -q 'rst_n' && fail "the load of upd_tag has a reset"
printf '%s\n' "$load_block" | sed -n '/^    end else begin$/,$p' | grep -qw upd_tag && fail "upd_tag is assigned in the else branch"

[ "$(grep -c '^  sic_update #(.TAG_W(TAG_W)) u_update ($' "$datapath")" -eq 1 ] && [ "$(grep -c 'sic_update' "$datapath")" -eq 1 ] \
    || fail "$datapath does not hold exactly one sic_update, u_update"

# In sic_part upd_tag reaches only the coefficient controller, which takes it
# through a clock gate enabled by upd_keep, and upd_keep is set only with
# upd_valid. With scan_en high the gate is open in every cycle, which the
# functional mode excludes.
uses=$(grep -nw upd_tag "$part" | grep -v -e ':  logic \[4:0\]            upd_tag;$' \
       -e ':    \.upd_tag      (upd_tag),$' -e ':    \.update_rb         (upd_tag),$')
[ -z "$uses" ] || fail "upd_tag has other uses in $part: $uses"
grep -qx '    .update_valid      (upd_keep),' "$part" || fail "update_valid of the coefficient controller is not upd_keep"
grep -qxF '  assign upd_keep = upd_valid & (upd_discard == 5'"'"'d0);' "$pass" || fail "upd_keep of $pass is not found"
[ "$(grep -cE '^ *(assign +)?upd_keep *<?=' "$pass")" -eq 1 ] || fail "upd_keep of $pass has another assignment"
uses=$(grep -nw update_rb "$coef" | grep -v -e ':  input  logic \[4:0\]         update_rb,$' \
       -e ':    writeback_rb <= update_rb;$' -e ':    writeback_base <= 6'"'"'(update_rb) + C_BASE;$')
[ -z "$uses" ] || fail "update_rb has other uses in $coef: $uses"
writeback_block=$(awk '/^  always_ff/ { block = "" } { block = block $0 "\n" } /^  end$/ { if (block ~ /writeback_rb <= update_rb;/) printf "%s", block }' "$coef")
[ "$(printf '%s\n' "$writeback_block" | sed -n 1p)" = "  always_ff @(posedge writeback_clock) begin" ] || fail "update_rb is not taken on writeback_clock"
grep -qx '    .enable  (update_load),' "$coef" && grep -qx '  assign update_load = update_valid & ~flush;' "$coef" \
    && [ "$(grep -c '^    \.gclk    (writeback_clock)$' "$coef")" -eq 1 ] || fail "writeback_clock is not gated by update_valid"

# ----------------------------------------------------------------------------
# Variant and package
# ----------------------------------------------------------------------------

# The broken variant ends each RB after six subcarriers in a copy of
# sic_pass_ctrl, so that RBs reach the datapath RB_CYCLES / 2 apart.
grep -qxF '  assign run_end = run & (sub == 4'"'"'d11) & (phase == LAST_PHASE);' "$pass" || fail "run_end of $pass is not found"
case "$variant" in
    release)
        last_sub=11
        cp "$pass" "$work/sic_pass_ctrl.sv"
        ;;
    broken)
        last_sub=5
        sed "s/(sub == 4'd11)/(sub == 4'd5)/" "$pass" > "$work/sic_pass_ctrl.sv"
        ;;
    *) fail "unknown VARIANT $variant" ;;
esac

sed "s/^  localparam int LANES = [0-9]*;$/  localparam int LANES = $lanes;/" "$pkg" > "$work/sic_pkg.sv"
grep -qx "  localparam int LANES = $lanes;" "$work/sic_pkg.sv" || fail "LANES is not set in the copy of $pkg"

# ----------------------------------------------------------------------------
# Mutant upd_tag beside the original
# ----------------------------------------------------------------------------

{
    sed -e 's/^module sic_update #($/module sic_update_shadow #(/' -e '$d' "$update"
    cat <<'EOF'

  // ==========================================================================
  // Mutant upd_tag
  // ==========================================================================

  logic [TAG_W-1:0] upd_tag_mutant;

  always_ff @(posedge clk) begin
    upd_tag_mutant <= tag;
  end

endmodule
EOF
} > "$work/sic_update_shadow.sv"

sed -e 's/^module sic_datapath #($/module sic_datapath_shadow #(/' \
    -e 's/^  sic_update #(.TAG_W(TAG_W)) u_update ($/  sic_update_shadow #(.TAG_W(TAG_W)) u_update (/' \
    "$datapath" > "$work/sic_datapath_shadow.sv"

# ----------------------------------------------------------------------------
# Pass control and datapath joined as in sic_part
# ----------------------------------------------------------------------------

# Every signal that the edge registers, the loader, the coefficient
# controller or the memories drive is a free input.
pass_instance=$(sed -n '/^  sic_pass_ctrl #($/,/^  );$/p' "$part")
datapath_instance=$(sed -n '/^  sic_datapath #($/,/^  );$/p' "$part" | sed 's/^  sic_datapath #($/  sic_datapath_shadow #(/')
[ -n "$pass_instance" ] && [ -n "$datapath_instance" ] || fail "the pass control or datapath instance of $part is not found"
eq_credits=$(sed -n 's/^  parameter int EQ_CREDITS = \([0-9]*\)$/\1/p' "$part")
[ -n "$eq_credits" ] || fail "EQ_CREDITS of $part is not found"

free="reset_n flush seq_valid_q seq_bank_q seq_first_q seq_last_q seq_out_en_q seq_clear_q seq_wh_bank_q
      seq_num_rb_q seq_qam_q seq_step_q eq_credit_q ready_count limit buffer_read_data
      prefetch_empty prefetch_full update_written update_written_rb coef_w coef_h coef_c"
signals=$(printf '%s\n%s\n' "$pass_instance" "$datapath_instance" | sed -n 's/^ *\.[a-zA-Z_0-9]* *(\([a-z_][a-z_0-9]*\)),\{0,1\}$/\1/p' | sort -u)
ports="  input  logic clk"
declarations=""
for signal in $signals; do
    [ "$signal" = clk ] && continue
    line=$(grep -m1 -E "^  logic [^;]*[[:space:]]$signal;\$" "$part")
    [ -n "$line" ] || fail "no declaration of $signal in $part"
    if printf '%s\n' $free | grep -qx "$signal"; then
        ports+=","$'\n'"  input  ${line%;}"
    else
        declarations+="$line"$'\n'
    fi
done
for signal in $free; do
    printf '%s\n' "$signals" | grep -qx "$signal" || fail "free input $signal is not connected"
done
mutant_declaration=$(grep -m1 -E '^  logic [^;]*[[:space:]]upd_tag;$' "$part" | sed 's/upd_tag;$/upd_tag_mutant;/')
[ -n "$mutant_declaration" ] || fail "no declaration of upd_tag in $part"

cat > "$work/tag_proof.sv" <<EOF
\`default_nettype none

module tag_proof #(
  parameter int RESET_CYCLES = 0,
  parameter int SETTLE       = 0
) (
$ports
);

  localparam int LANES = sic_pkg::LANES;
  localparam int EQ_CREDITS = $eq_credits;

$declarations
$pass_instance

$datapath_instance

  // ==========================================================================
  // First reset
  // ==========================================================================

  // Both are 0 for the proof from a start of zeros. The run from a power-up
  // state holds reset_n low for the specification's 16 cycles and checks
  // from cycle SETTLE on.
  logic [5:0] elapsed = 6'd0;
  logic       settled;

  always_ff @(posedge clk) begin
    elapsed <= elapsed + 6'(elapsed != 6'd63);
  end

  assign settled = int'(elapsed) >= SETTLE;

  always_comb begin
    if (int'(elapsed) < RESET_CYCLES) begin
      shadow_reset: assume (!reset_n);
    end
  end

  // ==========================================================================
  // RB spacing
  // ==========================================================================

  // since_end counts the cycles since the last run_end of the pass control
  // and since_rb_last those since the datapath last took the last cycle of an
  // RB, both up to 127. since_end starts at 1 so that an RB end already in
  // the read pipeline at power-up counts as following a run_end.
  localparam int PHASES = 4 / LANES;
  localparam int LAST_SUB = $last_sub;
  localparam int RB_CYCLES = (LAST_SUB + 1) * PHASES;
  localparam int SNAPSHOT = datapath.SNAPSHOT_STAGE;

  logic [6:0]        since_end = 7'd1;
  logic [6:0]        since_rb_last = 7'd127;
  logic [SNAPSHOT:1] pipe_slot;

  always_ff @(posedge clk) begin
    since_end     <= pass_ctrl.run_end ? 7'd1 : since_end + 7'(since_end != 7'd127);
    since_rb_last <= (datapath.in_valid && datapath.in_rb_last) ? 7'd1 : since_rb_last + 7'(since_rb_last != 7'd127);
  end

  always_comb begin
    pipe_slot = '0;
    for (int stage = 1; stage <= SNAPSHOT; stage++) begin
      pipe_slot[stage] = (int'(since_rb_last) == stage);
    end
  end

  // A run ends at least RB_CYCLES cycles after the last, and the datapath
  // takes the RB's last cycle two cycles later.
  always_comb begin
    if (settled) begin
      if (pass_ctrl.run) begin
        shadow_run: assert (pass_ctrl.sub <= 4'(LAST_SUB) && pass_ctrl.phase <= pass_ctrl.LAST_PHASE
                            && int'(since_end) >= int'(pass_ctrl.sub) * PHASES + int'(pass_ctrl.phase) + 1);
      end
      if (pass_ctrl.read_rb_last) begin
        shadow_read: assert (since_end == 7'd1);
      end
      if (pass_ctrl.lane_rb_last) begin
        shadow_lane: assert (since_end == 7'd2);
      end
      if (since_end >= 7'd3) begin
        shadow_since: assert (since_rb_last >= since_end - 7'd2);
      end else begin
        shadow_close: assert (int'(since_rb_last) >= RB_CYCLES - 2 + int'(since_end));
      end
      if (datapath.in_valid && datapath.in_rb_last) begin
        shadow_spacing: assert (int'(since_rb_last) >= RB_CYCLES);
      end
      shadow_pipe: assert ((datapath.rb_last_pipe & ~pipe_slot) == '0);
    end
  end

  // ==========================================================================
  // Update window
  // ==========================================================================

  // start follows SNAPSHOT cycles after the RB's last cycle, count runs 1 to
  // 10 after it, and upd_valid follows. update_tag, upd_tag and the
  // mutant's upd_tag hold one value through that window.
  logic [3:0] count;
  logic       upd_window;
$mutant_declaration

  assign count          = datapath.u_update.count;
  assign upd_window     = (count != 4'd0) || upd_valid;
  assign upd_tag_mutant = datapath.u_update.upd_tag_mutant;

  always_comb begin
    if (settled) begin
      if (count != 4'd0) begin
        shadow_count: assert (count <= 4'd10 && int'(since_rb_last) == int'(count) + SNAPSHOT);
      end
      if (upd_valid) begin
        shadow_valid: assert (int'(since_rb_last) == SNAPSHOT + 11);
      end
      if (upd_window) begin
        shadow_hold: assert (upd_tag == datapath.update_tag && upd_tag_mutant == datapath.update_tag);
      end
      if (upd_valid) begin
        shadow_upd_tag: assert (upd_tag_mutant == upd_tag);
      end
    end
  end

endmodule

\`default_nettype wire
EOF

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# The modules' own assertions are removed, because they rely on the rest of
# the partition. The lanes' correlation is cut to a free value, which keeps
# their multipliers out of the model. The trace task keeps only the check of
# upd_tag, so that a failure there is a real difference and not a weak
# invariant.
files="$work/sic_pkg.sv $work/sic_pass_ctrl.sv $submodules $work/sic_update_shadow.sv $work/sic_datapath_shadow.sv $work/tag_proof.sv"
sources=$(for file in $files; do basename "$file"; done | tr '\n' ' ')
read="read_slang --allow-hierarchical-const --top tag_proof"
keep='c:*shadow_*'
flow="prep -top tag_proof
cutpoint w:datapath.final_correlation
opt_clean"
cat > "$work/tag.sby" <<EOF
[tasks]
prove
reset
trace

[options]
prove: mode prove
prove: depth 4
reset: mode bmc
reset: depth 23
trace: mode bmc
trace: depth 72

[engines]
smtbmc yices

[script]
prove: $read $sources
trace: $read $sources
reset: $read -G RESET_CYCLES=16 -G SETTLE=19 $sources
prove: chformal -remove t:\$check $keep %d
reset: chformal -remove t:\$check $keep %d
trace: chformal -remove t:\$check c:*shadow_upd_tag %d
$flow
prove: setundef -zero -init
trace: setundef -zero -init
reset: setundef -zero

[files]
$(realpath $files)
EOF

# The model must hold all 11 assertions after flattening, or the proof would
# be empty.
yosys -q -p "$read $(realpath $files | tr '\n' ' '); \
    chformal -remove t:\$check $keep %d; $(printf '%s\n' "$flow" | sed 's/$/;/' | tr '\n' ' ') \
    select -assert-count 11 t:\$check r:FLAVOR=assert %i" > "$work/checks.log" 2>&1 \
    || fail "the 11 assertions are not in the model (see $work/checks.log)"

rm -rf "$work/tag_prove" "$work/tag_reset" "$work/tag_trace"
started=$SECONDS
timeout 1800 sby -f -j 2 "$work/tag.sby" prove > "$work/prove.log" 2>&1
status=$?
summary=$(grep -E 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$work/prove.log" | tail -1 | sed 's/.*DONE/DONE/')
echo "tag_mutant_proof: variant $variant, LANES $lanes, induction: ${summary:-no verdict} in $((SECONDS - started)) s"
if [ "$status" -ne 0 ] || ! printf '%s\n' "$summary" | grep -q 'DONE (PASS'; then

    # Bounded run on upd_tag alone
    started=$SECONDS
    timeout 1800 sby -f -j 2 "$work/tag.sby" trace > "$work/trace.log" 2>&1
    summary=$(grep -E 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$work/trace.log" | tail -1 | sed 's/.*DONE/DONE/')
    failed=$(grep -m1 -o 'failed assertion .*' "$work/trace.log")
    echo "tag_mutant_proof: bounded run of 72 cycles on upd_tag: ${summary:-no verdict} in $((SECONDS - started)) s${failed:+, $failed}"
    fail "no proof of equivalence, see $work/prove.log and $work/trace.log"
fi

started=$SECONDS
timeout 1800 sby -f -j 2 "$work/tag.sby" reset > "$work/reset.log" 2>&1
status=$?
summary=$(grep -E 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$work/reset.log" | tail -1 | sed 's/.*DONE/DONE/')
echo "tag_mutant_proof: variant $variant, LANES $lanes, after a first reset: ${summary:-no verdict} in $((SECONDS - started)) s"
[ "$status" -eq 0 ] && printf '%s\n' "$summary" | grep -q 'DONE (PASS' || fail "the checks do not hold after a first reset, see $work/reset.log"
echo "PASS: the $variant mutant of upd_tag changes no upd_tag of sic_update at upd_valid at LANES $lanes"
