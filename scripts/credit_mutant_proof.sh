#!/usr/bin/env bash
# ============================================================================
# credit_mutant_proof.sh  Equivalence proof of the credit reset mutant
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

work="${WORK_DIR:-build/credit_mutant_proof}"
variant="${VARIANT:-release}"
lanes="${LANES:-1}"
rtl=rtl/sic_pass_ctrl.sv
mkdir -p "$work"

fail() {
    echo "FAIL: $*"
    exit 1
}

command -v yosys >/dev/null || fail "yosys not found"
command -v sby >/dev/null || fail "sby not found"
command -v yices-smt2 >/dev/null || fail "yices-smt2 not found"
[ -f "$rtl" ] || fail "$rtl not found"

# ----------------------------------------------------------------------------
# Uses of the count
# ----------------------------------------------------------------------------

# The proof holds only while the count reaches the rest of the module through
# credit_ok and start alone, so any other use fails the check.
others=$(grep -nw credits "$rtl" | grep -v -e ':[[:space:]]*//' -e ':  logic \[6:0\]  credits;$' -e 'credits <= ' -e ':  assign credit_ok = ')
[ -z "$others" ] || fail "credits has other uses: $others"
others=$(grep -nw credit_ok "$rtl" | grep -v -e ':[[:space:]]*//' -e ':  logic        credit_ok;$' -e ':  assign credit_ok = ' -e ':  assign start = ')
[ -z "$others" ] || fail "credit_ok has other uses: $others"
credit_line=$(grep '^  assign credit_ok = ' "$rtl")
start_line=$(grep '^  assign start = ' "$rtl")
count_line=$(grep '^      credits <= credits + ' "$rtl")
[ -n "$credit_line" ] && [ -n "$start_line" ] && [ -n "$count_line" ] || fail "credit_ok, start or the count update not found"
[ "$(printf '%s\n' "$count_line" | wc -l)" -eq 1 ] || fail "more than one count update"

# ----------------------------------------------------------------------------
# Mutant count beside the original
# ----------------------------------------------------------------------------

# The mutant holds the select of the count's reset mux at 0, so in a reset or
# flush cycle the count takes the value of the branches below it. Every other
# register of the mutant follows the original's for as long as both start
# alike. The broken variant also drops the restore by flushed, which is not
# equivalent and must fail.
rename='s/\<credits\>/credits_mutant/g; s/\<credit_ok\>/credit_ok_mutant/g; s/\<start\>/start_mutant/g'
mutant_credit=$(printf '%s\n' "$credit_line" | sed "$rename")
mutant_start=$(printf '%s\n' "$start_line" | sed "$rename")
mutant_count=$(printf '%s\n' "$count_line" | sed "$rename")
case "$variant" in
    release) restore="flushed" ;;
    broken) restore="1'b0" ;;
    *) fail "unknown VARIANT $variant" ;;
esac

shadow="$work/sic_pass_ctrl_shadow.sv"
[ "$(tail -1 "$rtl")" = "endmodule" ] || fail "$rtl does not end with endmodule"
{
    sed -e 's/^module sic_pass_ctrl /module sic_pass_ctrl_shadow /' -e '$d' "$rtl"
    cat <<EOF

  // ==========================================================================
  // Mutant credit count
  // ==========================================================================

  logic [6:0]  credits_mutant;
  logic        credit_ok_mutant;
  logic        start_mutant;
  logic        shadow_first = 1'b1;

  always_ff @(posedge clk) begin
    shadow_first <= 1'b0;
    if ($restore)
      credits_mutant <= CREDIT_START;
    else
$mutant_count
  end

$mutant_credit
$mutant_start

  // Both counts start equal from any state. They differ only in the cycle
  // after a reset or flush edge, in which item_valid is clear.
  always_comb begin
    if (shadow_first)
      shadow_start_state: assume (credits_mutant == credits);
    shadow_same_start: assert (start_mutant == start);
    shadow_count: assert (credits_mutant == credits || (flushed && !item_valid));
  end

endmodule
EOF
} > "$shadow"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# k-induction from any start state, with every input free in every cycle. The
# module's own assertions are removed, because they rely on the top.
cat > "$work/credit.sby" <<EOF
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang --top sic_pass_ctrl_shadow -G LANES=$lanes -G EQ_CREDITS=36 sic_pass_ctrl_shadow.sv
chformal -remove t:\$check c:shadow_* %d
prep -top sic_pass_ctrl_shadow

[files]
$(realpath "$shadow")
EOF
rm -rf "$work/credit"
timeout 600 sby -f -d "$work/credit" "$work/credit.sby" > "$work/sby.log" 2>&1
status=$?
summary=$(grep -E 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$work/sby.log" | tail -1 | sed 's/.*DONE/DONE/')
echo "credit_mutant_proof: variant $variant, LANES $lanes: ${summary:-no verdict}"
[ "$status" -eq 0 ] && printf '%s\n' "$summary" | grep -q 'DONE (PASS' || fail "no proof of equivalence, see $work/sby.log"
echo "PASS: the $variant mutant of the credit count changes no output of sic_pass_ctrl"
