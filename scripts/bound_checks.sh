#!/usr/bin/env bash
# ============================================================================
# bound_checks.sh  Bound clock gate checks on the design and a mutant
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

work="${WORK_DIR:-build/bound_checks}"
mutant="${MUTANT:-clock}"
start=$(date +%s)

fail() {
    echo "BOUND CHECKS FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in verilator python3 timeout make; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

# MUTANT=none leaves the copy unchanged, so that the script must fail
case "$mutant" in
    clock | none) ;;
    *) fail "MUTANT must be clock or none, not $mutant" ;;
esac

binds=tb/bound/sic_bound_checks.sv
gate_model=tb/scan/ICGx1_ASAP7_75t_R.sv
for file in design.json "$binds" "$gate_model" rtl/sic_merge.sv; do
    [ -f "$file" ] || fail "$file not found"
done

# Lists from design.json
read_design() {
    python3 -c 'import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
key = sys.argv[1]
values = {"rtl": design["files"], "bench": bench["files"], "inc": bench["inc"],
          "top": [bench["top"]], "plusargs": bench["plusargs"]}[key]
print("\n".join(values))' "$1"
}

mapfile -t rtl_files < <(read_design rtl)
mapfile -t bench_files < <(read_design bench)
mapfile -t bench_inc < <(read_design inc)
mapfile -t bench_plusargs < <(read_design plusargs)
bench_top=$(read_design top)
[ ${#rtl_files[@]} -gt 0 ] && [ ${#bench_files[@]} -gt 0 ] && [ -n "$bench_top" ] \
    || fail "design.json gives no RTL, bench files or bench top"
for file in "${rtl_files[@]}" "${bench_files[@]}"; do
    [ -f "$file" ] || fail "$file not found"
done

# smp_last is the shortest run whose traffic reaches pair 10 of partition 3
run_args="+test=smp_last"
printf '%s\n' "${bench_plusargs[@]}" | grep -qx -- "$run_args" \
    || fail "run $run_args is not among the bench's plusargs"

rm -rf "$work/design" "$work/mutant" "$work/mutant_rtl" "$work"/*.log "$work"/*.status
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Mutant copy of the RTL
# ----------------------------------------------------------------------------

# Only the low entry gate of pair 10 in partition 3 sees the inverted clock.
# The bound check reads the block's clk pin, so the inversion can sit on the
# wrapper's port and still stand for an inverted CLK pin of its cell.
mutant_dir="$work/mutant_rtl"
mkdir -p "$mutant_dir"
if [ "$mutant" = clock ]; then
    sed '/sic_clock_gate u_low_gate (/,/);/ s/\.clk     (clk)/.clk     (clk ^ (q == 3 \&\& p == 10))/' \
        rtl/sic_merge.sv >"$mutant_dir/sic_merge.sv"
    changed=$(diff rtl/sic_merge.sv "$mutant_dir/sic_merge.sv" | grep -c '^>')
    [ "$changed" -eq 1 ] || fail "mutant edit changed $changed lines of sic_merge.sv, not 1"
else
    cp rtl/sic_merge.sv "$mutant_dir/sic_merge.sv"
fi
mutant_files=()
for file in "${rtl_files[@]}"; do
    if [ "$file" = rtl/sic_merge.sv ]; then
        mutant_files+=("$mutant_dir/sic_merge.sv")
    else
        mutant_files+=("$file")
    fi
done

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

include_args=()
for dir in "${bench_inc[@]}"; do
    include_args+=("-I$dir")
done

# build NAME RTL_FILE...
build() {
    local name=$1
    shift
    verilator --binary --timing --assert --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --x-initial unique --x-assign unique --top-module "$bench_top" \
        --Mdir "$work/$name" -o bench -j 2 --output-groups 2 --output-split-cfuncs 1000 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        "${include_args[@]}" "$gate_model" "$@" "${bench_files[@]}" "$binds" \
        >"$work/$name.build.log" 2>&1
}

# run NAME
run() {
    local name=$1
    # shellcheck disable=SC2086
    timeout 120 "$work/$name/bench" +verilator+seed+1 $run_args +period_ns=1 >"$work/$name.run.log" 2>&1
    echo $? >"$work/$name.run.status"
}

# Both builds run side by side at two threads each. The C++ is compiled
# without optimization, because compiling takes far longer than the runs.
build design "${rtl_files[@]}" &
design_job=$!
build mutant "${mutant_files[@]}" &
mutant_job=$!
wait $design_job
design_build=$?
wait $mutant_job
mutant_build=$?
for name in design mutant; do
    status_name=${name}_build
    if [ "${!status_name}" -ne 0 ] || [ ! -x "$work/$name/bench" ]; then
        tail -20 "$work/$name.build.log"
        fail "$name build failed (log $work/$name.build.log)"
    fi
done
build_end=$(date +%s)

run design &
run mutant &
wait
design_status=$(cat "$work/design.run.status")
mutant_status=$(cat "$work/mutant.run.status")

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# Lines that a failed assertion, $error or $stop leaves in Verilator's log
errors='Assertion failed|%Error|%Fatal|BENCH FAIL'
bound_error="Assertion failed in .*u_bound_checks\.rise_in_high_phase"

log="$work/design.run.log"
grep -E "^(test|BENCH)|$errors" "$log" | sed 's/^/design: /' | head -10
[ $design_status -eq 124 ] && fail "design run timed out (log $log)"
grep -qE "$errors" "$log" && fail "design run reports an error (log $log)"
[ $design_status -eq 0 ] || fail "design run exited with $design_status (log $log)"
[ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] \
    || fail "design run ends without BENCH PASS (log $log)"

log="$work/mutant.run.log"
grep -E "^(test|BENCH)|$errors" "$log" | sed 's/^/mutant: /' | head -10
[ $mutant_status -eq 124 ] && fail "mutant run timed out (log $log)"
grep -q "watchdog" "$log" && fail "mutant run stopped by the bench's watchdog (log $log)"
grep -qE "$bound_error" "$log" || fail "mutant run not caught by the bound check (log $log)"
grep -E "$bound_error" "$log" | grep -qv 'g_part\[3\]\.g_pair\[10\]\.u_low_gate\.' \
    && fail "bound check fired outside the mutated gate (log $log)"
[ $mutant_status -ne 0 ] || fail "mutant run exited with 0 (log $log)"

echo "builds $((build_end - start)) s, runs $(( $(date +%s) - build_end )) s"
echo "BOUND CHECKS PASS"
