#!/usr/bin/env bash
# ============================================================================
# mbist_netlist.sh  MBIST from the TAP pins on the final netlists
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF'
usage: scripts/mbist_netlist.sh [--broken] TOP_NETLIST PART_NETLIST
       scripts/mbist_netlist.sh --verdict RUN_DIR

Simulates the top's final netlist with four copies of the partition's final
netlist and the SRAM models, drives MBIST from the TAP pins alone and runs
every line of tests/cases/mbist_netlist.txt: a clean run, in which every
memory must pass and the whole TAP sequence (first TCK to the last TCK of the
scan that clears START) must end within 40,000 clk cycles, and runs with one
bit stuck in one memory model, which must name exactly that memory and
address. Any run that fails, times out or leaves either cycle figure out
fails the step.

--broken runs tests/cases/mbist_netlist_broken.txt instead, whose expected
memory is wrong, so the step must report FAIL.

--verdict judges the run logs already in RUN_DIR/runs (NAME.log and
NAME.status, as a run leaves them) by the same rules, without simulating.
tests/cases/mbist_verdict/ holds one set of logs that passes and sets that
must fail (a whole sequence over the limit, a figure left out).

The simulator is Icarus, four-state, so that an unknown status bit fails.
All runs share one build. WORK_DIR, JOBS (at most 3) and TIMEOUT (s) may be
set.
EOF
    exit 2
}

fail() {
    echo "MBIST FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Verdict of the runs in $work/runs named in names
# ----------------------------------------------------------------------------

judge() {
    local failed=0 name log status seconds verdict cycles done_cycles
    for name in "${names[@]}"; do
        log="$work/runs/$name.log"
        read -r status seconds <"$work/runs/$name.status" 2>/dev/null || { status=-1; seconds=0; }
        [ -f "$log" ] || { echo "run $name left no log"; status=-1; }
        grep -E "^(MBIST|FIGURE)" "$log" 2>/dev/null | grep -v ': status .* at [0-9]* clk cycles$'
        verdict=PASS
        if [ "$status" -eq 124 ]; then
            echo "run $name timed out after $time_limit s"
            verdict=FAIL
        elif ! grep -qx "MBIST PASS $name" "$log" 2>/dev/null || [ "$status" -ne 0 ]; then
            verdict=FAIL
        fi
        cycles=$(awk '$1 == "FIGURE" && $2 == "mbist_netlist_cycles" { print $3 }' "$log" 2>/dev/null)
        done_cycles=$(awk '$1 == "FIGURE" && $2 == "mbist_netlist_done_cycles" { print $3 }' "$log" 2>/dev/null)
        if ! [[ "$cycles" =~ ^[0-9]+$ ]]; then
            echo "run $name gave no whole-sequence cycle count"
            verdict=FAIL
        elif [ "$cycles" -gt $cycle_limit ]; then
            echo "run $name took $cycles clk cycles for the whole TAP sequence, limit $cycle_limit"
            verdict=FAIL
        fi
        if ! [[ "$done_cycles" =~ ^[0-9]+$ ]]; then
            echo "run $name gave no start-to-done cycle count"
            verdict=FAIL
        fi
        echo "run $name: $verdict, $seconds s, simulator exit $status"
        [ "$verdict" = PASS ] || failed=$((failed + 1))
    done
    [ $failed -eq 0 ] || fail "$failed of ${#names[@]} runs failed (logs in $work/runs)"
}

time_limit="${TIMEOUT:-3600}"
cycle_limit=40000

if [ "${1:-}" = "--verdict" ]; then
    [ $# -eq 2 ] || usage
    work=$2
    [ -d "$work/runs" ] || fail "$work/runs not found"
    names=()
    for status_file in "$work"/runs/*.status; do
        [ -f "$status_file" ] && names+=("$(basename "$status_file" .status)")
    done
    [ ${#names[@]} -gt 0 ] || fail "$work/runs holds no run"
    judge
    echo "MBIST PASS: ${#names[@]} runs judged in $work"
    exit 0
fi

cases=tests/cases/mbist_netlist.txt
if [ "${1:-}" = "--broken" ]; then
    cases=tests/cases/mbist_netlist_broken.txt
    shift
fi
[ $# -eq 2 ] || usage
top_netlist=$1
part_netlist=$2

work="${WORK_DIR:-build/mbist_netlist/run}"
jobs="${JOBS:-3}"
[ "$jobs" -gt 3 ] && jobs=3
export TMPDIR=/tmp

# ----------------------------------------------------------------------------
# Inputs and tools
# ----------------------------------------------------------------------------

for file in "$top_netlist" "$part_netlist" "$cases" tb/mbist_netlist_tb.sv tb/sic_fault_pkg.sv \
            tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv; do
    [ -f "$file" ] || fail "$file not found"
done

for tool in yosys iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

source scripts/cell_models.sh
cell_libraries

rm -rf "$work"
mkdir -p "$work/netlists" "$work/runs"

# A place-and-route job may rewrite its netlist while the runs go on, so
# every run reads a copy taken here.
cp "$top_netlist" "$work/netlists/muntjac_sic.v" || fail "could not copy $top_netlist"
cp "$part_netlist" "$work/netlists/sic_part.v" || fail "could not copy $part_netlist"
md5sum "$top_netlist" "$part_netlist"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# As in the scan shift simulation (cell_models.sh)
cell_models "$work" "$work"/netlists/*.v

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

start_time=$(date +%s)
iverilog -g2012 -s mbist_netlist_tb -o "$work/sim.vvp" "${models[@]}" \
    "$work/netlists/muntjac_sic.v" "$work/netlists/sic_part.v" tb/mbist_netlist_tb.sv >"$work/build.log" 2>&1 \
    || { head -20 "$work/build.log"; fail "Icarus build failed (log $work/build.log)"; }
echo "build $(( $(date +%s) - start_time )) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

run_case() {
    local name=$1 instance=$2 address=$3 bit=$4 value=$5 memory=$6 failing=$7
    local arguments=(+run="$name")
    if [ "$instance" != "-" ]; then
        arguments+=(+stuck_instance="$instance" +stuck_address="$address" +stuck_bit="$bit"
                    +stuck_value="$value" +expect_memory="$memory" +expect_address="$failing")
    fi
    local begin=$(date +%s)
    timeout "$time_limit" vvp -n "$work/sim.vvp" "${arguments[@]}" >"$work/runs/$name.log" 2>&1
    echo "$? $(( $(date +%s) - begin ))" >"$work/runs/$name.status"
}

names=()
running=0
while read -r name instance address bit value memory failing; do
    case "$name" in
        ""|\#*) continue ;;
    esac
    [ -n "$failing" ] || fail "$cases: line of run $name has too few fields"
    names+=("$name")
    run_case "$name" "$instance" "$address" "$bit" "$value" "$memory" "$failing" </dev/null &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done <"$cases"
wait
[ ${#names[@]} -gt 0 ] || fail "$cases holds no run"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

judge
echo "MBIST PASS: ${#names[@]} runs of $cases on the final netlists"
