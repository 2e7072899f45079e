#!/usr/bin/env bash
# ============================================================================
# part_bench.sh  Partition testbench runs at one and two lanes
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

work="${WORK_DIR:-build/part_bench}"
rtl_root="${RTL_ROOT:-.}"
seeds="${SEEDS:-1 2 3 4 5 6 7 8}"
start=$(date +%s)

fail() {
    echo "PART BENCH FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in verilator python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

bench=tb/sic_part_tb.sv
checker=tb/part_check.py
gate_model=tb/scan/ICGx1_ASAP7_75t_R.sv
models="tb/sic_fault_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv"
for file in "$rtl_root/designs/sic_part.json" $bench $checker $gate_model $models; do
    [ -f "$file" ] || fail "$file not found"
done

rtl_files=()
while read -r file; do
    rtl_files+=("$rtl_root/$file")
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$rtl_root/designs/sic_part.json")
[ ${#rtl_files[@]} -gt 0 ] || fail "designs/sic_part.json gives no RTL files"

rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

# The C++ is compiled without optimization, because the runs are short and
# compiling takes far longer
build() {
    local lanes=$1
    verilator --binary --timing --assert --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --x-initial unique --x-assign unique -DFUNCTIONAL --top-module sic_part_tb -GLANES="$lanes" \
        --Mdir "$work/lanes_$lanes" -o bench -j 2 --output-groups 2 --output-split-cfuncs 1000 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        $gate_model $models "${rtl_files[@]}" $bench >"$work/lanes_$lanes.build.log" 2>&1
}

build 1 &
job_1=$!
build 2 &
job_2=$!
wait $job_1
status_1=$?
wait $job_2
status_2=$?
for lanes in 1 2; do
    status_name=status_$lanes
    if [ "${!status_name}" -ne 0 ] || [ ! -x "$work/lanes_$lanes/bench" ]; then
        tail -20 "$work/lanes_$lanes.build.log"
        fail "build at LANES $lanes failed (log $work/lanes_$lanes.build.log)"
    fi
done
build_end=$(date +%s)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Lines that a failed assertion, $error or $stop leaves in Verilator's log
errors='Assertion failed|%Error|%Fatal|BENCH FAIL'
status=0

# run LANES TEST SEED
run() {
    local lanes=$1 test=$2 seed=$3
    local name="lanes_${lanes}_${test}_$seed"
    local log="$work/$name.log"
    local trace="$work/$name.trace"
    timeout 60 "$work/lanes_$lanes/bench" +verilator+seed+1 +test="$test" +seed="$seed" +trace="$trace" \
        >"$log" 2>&1
    local code=$?
    local verdict=""
    if [ $code -eq 124 ]; then
        verdict="timed out"
    elif grep -qE "$errors" "$log"; then
        verdict="$(grep -m1 -E "$errors" "$log")"
    elif [ $code -ne 0 ]; then
        verdict="exit $code"
    elif [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ]; then
        verdict="no BENCH PASS"
    elif ! python3 "$checker" "$trace" >"$work/$name.check.log" 2>&1; then
        verdict="model check: $(tail -1 "$work/$name.check.log")"
    fi
    if [ -z "$verdict" ]; then
        echo "PASS  LANES $lanes $test seed $seed: $(tail -1 "$work/$name.check.log")"
    else
        echo "FAIL  LANES $lanes $test seed $seed: $verdict (log $log)"
        status=1
    fi
}

for lanes in 1 2; do
    run "$lanes" loader_burst 1
    for seed in $seeds; do
        run "$lanes" loader_random "$seed"
    done
done

# The model check must fail once an output of a passing trace is changed
good="$work/lanes_2_loader_burst_1.trace"
bad="$work/changed_output.trace"
if [ -f "$good" ] && python3 "$checker" "$good" >/dev/null 2>&1; then
    python3 -c 'import sys
lines = open(sys.argv[1]).read().splitlines()
first = next(number for number, line in enumerate(lines) if line.startswith("Z "))
lines[first] = "Z %08x" % (int(lines[first].split()[1], 16) ^ 1)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")' "$good" "$bad"
    python3 "$checker" "$bad" >"$work/changed_output.check.log" 2>&1
    code=$?
    if [ $code -eq 1 ]; then
        echo "PASS  model check fails on a changed output: $(tail -1 "$work/changed_output.check.log")"
    else
        echo "FAIL  model check exits $code on a changed output (log $work/changed_output.check.log)"
        status=1
    fi
else
    echo "FAIL  no passing trace at LANES 2 to change for the model check"
    status=1
fi

echo "builds $((build_end - start)) s, runs $(( $(date +%s) - build_end )) s"
if [ $status -eq 0 ]; then
    echo "PART BENCH PASS"
else
    echo "PART BENCH FAIL"
fi
exit $status
