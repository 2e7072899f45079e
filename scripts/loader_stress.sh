#!/usr/bin/env bash
# ============================================================================
# loader_stress.sh  Randomized stress of the loader's write queue
# ============================================================================
# Builds tb/loader/sic_loader_tb.sv at LANES 1 and 2 and runs each build for
# several seeds. A run passes only with its PASS line, exit status 0 and no
# assertion message; the queue's own assertion stops the run on an overflow.
set -uo pipefail
cd "$(dirname "$0")/.."

work="${WORK_DIR:-build/loader_stress}"
seeds="${LOADER_SEEDS:-1 2 3 4}"
cycles="${LOADER_CYCLES:-200000}"
loader="${LOADER_RTL:-rtl/sic_loader.sv}"
mkdir -p "$work"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
for file in tb/loader/sic_loader_tb.sv tb/scan/ICGx1_ASAP7_75t_R.sv rtl/sic_clock_gate.sv "$loader"; do
    [ -f "$file" ] || { echo "FAIL: $file not found"; exit 1; }
done

status=0
for lanes in 1 2; do
    obj="$work/lanes_$lanes"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -GLANES=$lanes \
            --top-module sic_loader_tb -Mdir "$obj" -o stress \
            tb/loader/sic_loader_tb.sv tb/scan/ICGx1_ASAP7_75t_R.sv rtl/sic_clock_gate.sv "$loader" \
            >"$work/build_$lanes.log" 2>&1; then
        echo "FAIL: LANES=$lanes does not build: $(grep -m1 -i error "$work/build_$lanes.log")"
        status=1
        continue
    fi
    for seed in $seeds; do
        log="$work/lanes_${lanes}_seed_$seed.log"
        timeout 300 "$obj/stress" +seed=$seed +cycles=$cycles >"$log" 2>&1
        result=$?
        taken=$(sed -n 's/^FIGURE loader_slots_taken //p' "$log")
        if [ $result -eq 0 ] && grep -q '^LOADER STRESS PASS' "$log" && ! grep -qi 'assertion failed' "$log"; then
            echo "LANES=$lanes seed $seed: slots taken $taken"
        else
            echo "FAIL: LANES=$lanes seed $seed (exit $result): $(grep -m1 -iE 'error|fail' "$log")"
            status=1
        fi
    done
done

if [ $status -eq 0 ]; then
    echo "loader stress passed"
else
    echo "loader stress FAILED"
fi
exit $status
