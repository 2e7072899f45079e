#!/usr/bin/env bash
# ============================================================================
# reset_xsim.sh  Four-state reset simulation of the top in Icarus
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

rtl_dir="${RTL_DIR:-rtl}"
work="${WORK_DIR:-build/reset_xsim}"
case_file="${CASE_FILE:-tests/cases/ctrl_ring_check.txt}"
ring_value="${RING_VALUE:-0ce13adb87}"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$work"

fail() {
    echo "FAIL: $*"
    exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -f "$cells" ] || fail "ASAP7 sequential cell models not found at $cells"
[ -f "$case_file" ] || fail "case file $case_file not found"
ls "$rtl_dir"/*.sv >/dev/null 2>&1 || fail "no RTL in $rtl_dir"

# Packages go first, because Icarus reads the files in order
sources="$(ls "$rtl_dir"/*_pkg.sv 2>/dev/null) $(ls "$rtl_dir"/*.sv | grep -v '_pkg\.sv$')"

# Kit cells that the RTL instantiates come from the platform models. Icarus
# cannot run concurrent assertions, so only the ones it supports are kept.
iverilog -g2012 -gsupported-assertions -o "$work/xprop.vvp" -s sic_xprop_tb -l "$cells" \
    tb/sic_fault_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
    $sources tb/sic_xprop_tb.sv >"$work/build.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$work/build.log" | head -20; fail "Icarus build failed (log $work/build.log)"; }

timeout 1800 vvp -n "$work/xprop.vvp" +case="$case_file" +ring="$ring_value" >"$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out (log $work/run.log)"

grep -E "^(ERROR|case|[0-9]+ output)" "$work/run.log" | head -25
if [ "$(grep -E '^XPROP (PASS|FAIL)' "$work/run.log" | tail -1)" = "XPROP PASS" ]; then
    echo "reset four-state simulation passed"
    exit 0
fi
fail "reset four-state simulation (log $work/run.log)"
