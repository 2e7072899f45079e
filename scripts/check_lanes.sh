#!/usr/bin/env bash
# ============================================================================
# check_lanes.sh  Elaboration check of the LANES parameter
# ============================================================================
# sic_part must elaborate at LANES 1 and 2 and stop at 3 and 4.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl_dir="${RTL_DIR:-rtl}"
work="${WORK_DIR:-build/lanes_check}"
mkdir -p "$work"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
files=$(ls "$rtl_dir"/sic_*.sv 2>/dev/null | grep -v -e sic_tap -e sic_ring -e sic_mbist -e sic_dist -e sic_staging -e sic_seq -e sic_merge)
[ -n "$files" ] || { echo "FAIL: no RTL in $rtl_dir"; exit 1; }

status=0
for lanes in 1 2 3 4; do
    log="$work/lanes_$lanes.log"
    verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module sic_part \
        -GLANES=$lanes tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
        $files >"$log" 2>&1
    result=$?
    case $lanes in
        1|2) expect=0 ;;
        *)   expect=1 ;;
    esac
    if [ $expect -eq 0 ] && [ $result -eq 0 ]; then
        echo "LANES=$lanes elaborates, as required"
    elif [ $expect -eq 1 ] && [ $result -ne 0 ]; then
        echo "LANES=$lanes rejected: $(grep -m1 -i error "$log")"
    else
        echo "FAIL: LANES=$lanes gave exit $result (log $log)"
        status=1
    fi
done

[ $status -eq 0 ] && echo "lanes check passed" || echo "lanes check FAILED"
exit $status
