#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Scan shift simulation of a final netlist
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF'
usage: scripts/scan_shift.sh [--broken] sic_part PART_NETLIST PART_CHAINS
       scripts/scan_shift.sh [--broken] muntjac_sic TOP_NETLIST PART_NETLIST TOP_CHAINS PART_CHAINS

Shifts a pseudo-random sequence through every chain of the netlist and
passes only if each scan output shows it after exactly the described number
of flops, with the described inversion and every flop in its described place.

--broken runs the same simulation on a copy of the first netlist in which
tests/cases/scan_break.tcl has swapped the scan inputs of two flops of chain 1,
and passes only if that chain fails and every other chain passes.

The simulator is Icarus, four-state, so that an unknown or contended scan
output fails. WORK_DIR, SEED and TIMEOUT (s) may be set.
EOF
    exit 2
}

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

broken=0
if [ "${1:-}" = "--broken" ]; then
    broken=1
    shift
fi
level="${1:-}"
case "$level" in
    sic_part)
        [ $# -eq 3 ] || usage
        netlists=("$2")
        description="$3"
        block_description="-"
        bench=scan_part_tb
        clocks="clk"
        ;;
    muntjac_sic)
        [ $# -eq 5 ] || usage
        netlists=("$2" "$3")
        description="$4"
        block_description="$5"
        bench=scan_top_tb
        clocks="clk ring_clk"
        ;;
    *)
        usage
        ;;
esac

seed="${SEED:-1}"
time_limit="${TIMEOUT:-7200}"
work="${WORK_DIR:-build/scan/$level}"
[ $broken -eq 1 ] && work="$work-broken"
export TMPDIR=/tmp

# ----------------------------------------------------------------------------
# Inputs and tools
# ----------------------------------------------------------------------------

for file in "${netlists[@]}" "$description"; do
    [ -f "$file" ] || fail "$file not found"
done
[ "$block_description" = "-" ] || [ -f "$block_description" ] || fail "$block_description not found"

for tool in tclsh yosys iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

source scripts/cell_models.sh
cell_libraries

rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------

broken_chain=1
if [ $broken -eq 1 ]; then
    tclsh tests/cases/scan_break.tcl "${netlists[0]}" "$description" "$work/broken.v" $broken_chain \
        || fail "could not write the broken netlist"
    netlists[0]="$work/broken.v"
fi

# ----------------------------------------------------------------------------
# Chain and flop tables
# ----------------------------------------------------------------------------

tclsh tb/scan/scan_table.tcl $bench "$clocks" "$description" "$block_description" "$work" \
    || fail "chain description rejected"
longest=$(awk '$4 > max { max = $4 } END { print max + 0 }' "$work/chains.txt")
depth=$(( (longest + 128 + 63) / 64 * 64 ))

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# From the liberty functions, without timing (cell_models.sh)
cell_models "$work" "${netlists[@]}"
benches=(tb/scan/scan_checker.sv tb/scan/$bench.sv)

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

start_time=$(date +%s)
iverilog -g2012 -I "$work" -s $bench -P$bench.DEPTH=$depth -o "$work/scan.vvp" \
    "${models[@]}" "${netlists[@]}" "${benches[@]}" >"$work/build.log" 2>&1 \
    || { head -20 "$work/build.log"; fail "Icarus build failed (log $work/build.log)"; }
build_time=$(date +%s)

timeout "$time_limit" vvp -n "$work/scan.vvp" +chains="$work/chains.txt" +taps="$work/taps.txt" \
    +seed="$seed" >"$work/run.log" 2>&1
status=$?
end_time=$(date +%s)
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s (log $work/run.log)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

grep '^SCAN' "$work/run.log"
echo "build $((build_time - start_time)) s, run $((end_time - build_time)) s"

chains=$(wc -l <"$work/chains.txt")
results=$(grep -cE '^SCAN chain +[0-9]+ +in ' "$work/run.log")
[ "$results" -eq "$chains" ] || fail "simulation ended with $results of $chains chain results (status $status, log $work/run.log)"

if [ $broken -eq 0 ]; then
    grep -q '^SCAN PASS' "$work/run.log" || fail "$level chains do not shift as described (log $work/run.log)"
    [ $status -eq 0 ] || fail "simulator exit status $status (log $work/run.log)"
    echo "scan shift simulation of $level passed"
    exit 0
fi

# The broken chain must fail and every other chain must pass
failed=$(awk '/^SCAN chain +[0-9]+ +in / && $NF == "FAIL" { print $3 }' "$work/run.log" | tr '\n' ' ')
[ "$failed" = "$broken_chain " ] || fail "broken netlist gave failing chains '$failed', expected only chain $broken_chain"
echo "broken $level netlist failed on chain $broken_chain as intended"
exit 0
