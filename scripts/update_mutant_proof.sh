#!/usr/bin/env bash
# ============================================================================
# update_mutant_proof.sh  Equivalence proof of the update start mutant
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/update_mutant_proof.sh
# The mutant (partition 101) inverts start as the condition of the load of
# factor in sic_update, so that factor follows step while start is low and
# holds while it is high. A copy of sic_update holds the mutant's factor and
# a copy of the multiply path that reads it beside the original. It is joined
# to sic_pass_ctrl as in sic_part, with every other input free, and
# k-induction shows that upd_c of the two paths is equal in every cycle from
# a start of zeros. A bounded run from any power-up state with a first reset
# of 16 cycles shows the same checks in cycles 19 to 22, from where the
# induction carries them on. VARIANT=broken ends each RB after six
# subcarriers instead of twelve, which is not equivalent, and must fail.
# LANES sets the lane count in a copy of the package, and WORK_DIR may be set.

work="${WORK_DIR:-build/update_mutant_proof}"
variant="${VARIANT:-release}"
pkg=rtl/sic_pkg.sv
update=rtl/sic_update.sv
datapath=rtl/sic_datapath.sv
pass=rtl/sic_pass_ctrl.sv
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
for file in "$pkg" "$update" "$datapath" "$pass" "$part" $submodules; do
    [ -f "$file" ] || fail "$file not found"
done

lanes="${LANES:-$(sed -n 's/^  localparam int LANES = \([0-9]*\);$/\1/p' "$pkg")}"
case "$lanes" in
    1 | 2) ;;
    *) fail "LANES must be 1 or 2, not '$lanes'" ;;
esac

# ----------------------------------------------------------------------------
# Uses of factor and its multiply path
# ----------------------------------------------------------------------------

# The mutant changes factor alone, and factor reaches upd_c only through the
# multiply path below the Multiply-add title. The copy of that path must
# cover every use, so any other use fails the check.
others=$(grep -nw factor "$update" | grep -v -e ':[[:space:]]*//' -e ':  logic \[7:0\]       factor;$' \
         -e ':      factor  <= step;$' -e ':    \.multiplier   ({2'"'"'b00, factor}),$')
[ -z "$others" ] || fail "factor has other uses: $others"
[ "$(grep -c '^      factor  <= step;$' "$update")" -eq 1 ] || fail "the load of factor is not found"
load_block=$(awk '/^  always_ff/ { block = "" } { block = block $0 "\n" } /^  end$/ { if (block ~ /factor  <= step;/) printf "%s", block }' "$update")
[ "$(printf '%s\n' "$load_block" | sed -n 2p)" = "    if (start) begin" ] || fail "factor is not loaded under 'if (start) begin'"
printf '%s\n' "$load_block" | sed -n '/^    end else begin$/,$p' | grep -qw factor && fail "factor is assigned in the else branch"

title=$(grep -n '^  // Multiply-add' "$update" | cut -d: -f1)
[ -n "$title" ] || fail "the Multiply-add title is not found"
[ "$(tail -1 "$update")" = "endmodule" ] || fail "$update does not end with endmodule"
multiply=$(sed -n "$((title + 2)),\$p" "$update" | sed '$d' | grep -v '^[[:space:]]*//')
path_names="partial tail operand reduced reduced_q total updated"
declared=$(printf '%s\n' "$multiply" | sed -n 's/^  logic .*[[:space:]]\([a-z_0-9]*\);$/\1/p' | tr '\n' ' ')
[ "$declared" = "$path_names " ] || fail "the multiply path declares '$declared', not '$path_names'"
instances=$(printf '%s\n' "$multiply" | sed -n 's/^  ) \(u_[a-z_]*\) ($/\1/p;s/^  sic_[a-z_]* .* \(u_[a-z_]*\) ($/\1/p' | tr '\n' ' ')
[ "$instances" = "u_booth u_tree u_adder " ] && [ "$(printf '%s\n' "$multiply" | grep -c '^  sic_')" -eq 3 ] \
    || fail "the multiply path holds other instances than u_booth, u_tree and u_adder"
[ "$(printf '%s\n' "$multiply" | grep -c 'localparam')" -eq 1 ] && printf '%s\n' "$multiply" | grep -q '^  localparam logic \[38:0\] OFFSET = ' \
    || fail "the multiply path holds other constants than OFFSET"
early=$(sed -n "1,$((title - 1))p" "$update" | grep -n -w -E "$(echo $path_names OFFSET u_booth u_tree u_adder | tr ' ' '|')")
[ -z "$early" ] || fail "the multiply path is used above its title: $early"
early=$(sed -n "1,$((title - 1))p" "$update" | grep -n -w upd_c | grep -v ':  output logic \[159:0\]     upd_c$')
[ -z "$early" ] || fail "upd_c is used above the multiply path: $early"

[ "$(grep -c '^  sic_update #(.TAG_W(TAG_W)) u_update ($' "$datapath")" -eq 1 ] && [ "$(grep -c 'sic_update' "$datapath")" -eq 1 ] \
    || fail "$datapath does not hold exactly one sic_update, u_update"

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
# Mutant factor beside the original
# ----------------------------------------------------------------------------

rename=""
for name in factor $path_names OFFSET upd_c u_booth u_tree u_adder; do
    rename+="s/\([^.[:alnum:]_]\)$name\>/\1${name}_mutant/g;"
done
multiply_mutant=$(printf '%s\n' "$multiply" | sed "$rename")
printf '%s\n' "$multiply_mutant" | grep -q '{2'"'"'b00, factor_mutant}' || fail "the copied multiplier does not read the mutant's factor"

# Where the two factors are equal, the copy registers the original's
# carry-save pair, which is the same function of the same operands. The
# value is unchanged, and the solver need not prove two multipliers equal.
[ "$(printf '%s\n' "$multiply_mutant" | grep -c '^    reduced_q_mutant <= reduced_mutant;$')" -eq 1 ] || fail "the carry-save register of the copy is not found"
multiply_mutant=$(printf '%s\n' "$multiply_mutant" \
    | sed 's/^    reduced_q_mutant <= reduced_mutant;$/    reduced_q_mutant <= (factor_mutant == factor) ? reduced : reduced_mutant;/')

shadow="$work/sic_update_shadow.sv"
{
    sed -e 's/^module sic_update #($/module sic_update_shadow #(/' -e '$d' "$update"
    cat <<EOF

  // ==========================================================================
  // Mutant factor and its multiply path
  // ==========================================================================

  logic [7:0]   factor_mutant;
  logic [159:0] upd_c_mutant;

  always_ff @(posedge clk) begin
    if (!start) begin
      factor_mutant <= step;
    end
  end

$multiply_mutant

  // ==========================================================================
  // Observers
  // ==========================================================================

  // start_age counts the cycles since the last start, up to 15. Element e
  // enters the multiplier at age e + 1.
  logic [3:0] start_age = 4'd15;
  logic       start_last = 1'b0;
  logic [7:0] step_last = 8'd0;
  logic       reading;
  logic       queue_in_window;

  always_ff @(posedge clk) begin
    start_age  <= start ? 4'd1 : start_age + 4'(start_age != 4'd15);
    start_last <= start;
    step_last  <= step;
  end

  assign reading = (start_age >= 4'd1) && (start_age <= 4'd8);

  always_comb begin
    queue_in_window = 1'b1;
    for (int element = 0; element < 8; element++) begin
      if (queue[element] != '0 && (start_age == 4'd0 || int'(start_age) + element > 8)) begin
        queue_in_window = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_comb begin
    if (update_proof.settled) begin
      shadow_queue: assert (queue_in_window);
      shadow_factor: assert (!reading || factor_mutant == factor);
      shadow_step: assert (!reading || step == factor);
      shadow_last: assert (start_last || factor_mutant == step_last);
      shadow_sum: assert (reduced_q[0] + reduced_q[1] == reduced_q_mutant[0] + reduced_q_mutant[1]);
      shadow_total: assert (total == total_mutant);
      shadow_upd_c: assert (upd_c == upd_c_mutant);
    end
  end

endmodule
EOF
} > "$shadow"

sed -e 's/^module sic_datapath #($/module sic_datapath_shadow #(/' \
    -e 's/^  sic_update #(.TAG_W(TAG_W)) u_update ($/  sic_update_shadow #(.TAG_W(TAG_W)) u_update (/' \
    "$datapath" > "$work/sic_datapath_shadow.sv"

# ----------------------------------------------------------------------------
# Pass control and datapath joined as in sic_part
# ----------------------------------------------------------------------------

# The two instances are taken from sic_part as written. Every signal that the
# edge registers, the loader, the coefficient controller or the memories
# drive is a free input, which covers anything that those blocks can do.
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

cat > "$work/update_proof.sv" <<EOF
\`default_nettype none

module update_proof #(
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
  logic [3:0]        start_age;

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

  assign start_age = datapath.u_update.start_age;

  // A run ends at least RB_CYCLES cycles after the last, the datapath takes
  // the RB's last cycle two cycles later, and start follows SNAPSHOT cycles
  // after that.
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
      if (datapath.update_step != datapath.u_update.step_last) begin
        shadow_step_change: assert (since_rb_last == 7'd1);
      end
      if (start_age >= 4'd1 && start_age <= 4'd8) begin
        shadow_window: assert (int'(since_rb_last) == int'(start_age) + SNAPSHOT);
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
# their multipliers out of the model. The prove task starts from zeros, as
# the sign-off's own mutant proof does. The reset task starts from any state
# and shows that the induction's checks hold once the first reset has ended.
# The trace task keeps only the check of upd_c, so that a failure there is a
# real difference and not a weak invariant.
files="$work/sic_pkg.sv $work/sic_pass_ctrl.sv $submodules $work/sic_update_shadow.sv $work/sic_datapath_shadow.sv $work/update_proof.sv"
sources=$(for file in $files; do basename "$file"; done | tr '\n' ' ')
read="read_slang --allow-hierarchical-const --top update_proof"
keep='c:*shadow_*'
flow="prep -top update_proof
cutpoint w:datapath.final_correlation
opt_clean"
cat > "$work/update.sby" <<EOF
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
trace: chformal -remove t:\$check c:*shadow_upd_c %d
$flow
prove: setundef -zero -init
trace: setundef -zero -init
reset: setundef -zero

[files]
$(realpath $files)
EOF

# The model must hold all 16 assertions after flattening, or the proof would
# be empty.
yosys -q -p "$read $(realpath $files | tr '\n' ' '); \
    chformal -remove t:\$check $keep %d; $(printf '%s\n' "$flow" | sed 's/$/;/' | tr '\n' ' ') \
    select -assert-count 16 t:\$check r:FLAVOR=assert %i" > "$work/checks.log" 2>&1 \
    || fail "the 16 assertions are not in the model (see $work/checks.log)"

rm -rf "$work/update_prove" "$work/update_reset" "$work/update_trace"
started=$SECONDS
timeout 1800 sby -f -j 2 "$work/update.sby" prove > "$work/prove.log" 2>&1
status=$?
summary=$(grep -E 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$work/prove.log" | tail -1 | sed 's/.*DONE/DONE/')
echo "update_mutant_proof: variant $variant, LANES $lanes, induction: ${summary:-no verdict} in $((SECONDS - started)) s"
if [ "$status" -ne 0 ] || ! printf '%s\n' "$summary" | grep -q 'DONE (PASS'; then

    # Bounded run on upd_c alone
    started=$SECONDS
    timeout 1800 sby -f -j 2 "$work/update.sby" trace > "$work/trace.log" 2>&1
    summary=$(grep -E 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$work/trace.log" | tail -1 | sed 's/.*DONE/DONE/')
    failed=$(grep -m1 -o 'failed assertion .*' "$work/trace.log")
    echo "update_mutant_proof: bounded run of 72 cycles on upd_c: ${summary:-no verdict} in $((SECONDS - started)) s${failed:+, $failed}"
    fail "no proof of equivalence, see $work/prove.log and $work/trace.log"
fi

started=$SECONDS
timeout 1800 sby -f -j 2 "$work/update.sby" reset > "$work/reset.log" 2>&1
status=$?
summary=$(grep -E 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$work/reset.log" | tail -1 | sed 's/.*DONE/DONE/')
echo "update_mutant_proof: variant $variant, LANES $lanes, after a first reset: ${summary:-no verdict} in $((SECONDS - started)) s"
[ "$status" -eq 0 ] && printf '%s\n' "$summary" | grep -q 'DONE (PASS' || fail "the checks do not hold after a first reset, see $work/reset.log"
echo "PASS: the $variant mutant of factor changes no upd_c of sic_update at LANES $lanes"
