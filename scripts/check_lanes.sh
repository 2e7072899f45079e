#!/usr/bin/env bash
# ============================================================================
# check_lanes.sh  Elaboration check of the LANES parameter
# ============================================================================
# sic_part must elaborate at LANES 1 and 2, and stop at 3 and 4 on its own
# lane check rather than on any other error.
set -uo pipefail
cd "$(dirname "$0")/.."

design="${DESIGN_JSON:-designs/sic_part.json}"
work="${WORK_DIR:-build/lanes_check}"
check_module="sic_part_lanes_must_be_1_or_2"
mkdir -p "$work"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
    || { echo "FAIL: cannot read $design"; exit 1; }
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cells" ] || { echo "FAIL: cell models not found at $cells"; exit 1; }
models="tb/sic_fault_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv -v $cells"

status=0
for lanes in 1 2 3 4; do
    log="$work/lanes_$lanes.log"
    verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module sic_part \
        -GLANES=$lanes $models $files >"$log" 2>&1
    result=$?
    if [ $lanes -le 2 ]; then
        if [ $result -eq 0 ]; then
            echo "LANES=$lanes elaborates"
        else
            echo "FAIL: LANES=$lanes does not elaborate: $(grep -m1 Error "$log")"
            status=1
        fi
    else
        if [ $result -ne 0 ] && grep -q "$check_module" "$log"; then
            echo "LANES=$lanes rejected by the lane check"
        else
            echo "FAIL: LANES=$lanes not rejected by the lane check (exit $result): $(grep -m1 Error "$log")"
            status=1
        fi
    fi
done

if [ $status -eq 0 ]; then
    echo "lanes check passed"
else
    echo "lanes check FAILED"
fi
exit $status
