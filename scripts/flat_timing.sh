#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh  Flat timing of every mode and corner
# ============================================================================
# Usage: scripts/flat_timing.sh TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF
# The word CORNER in a SPEF name is replaced by slow or fast, for parasitics
# extracted per corner.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 4 ]; then
    echo "usage: $0 TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF"
    echo "FAIL: wrong arguments"
    exit 1
fi
top_netlist=$1
part_netlist=$2
top_spef=$3
part_spef=$4

modes=${FLAT_MODES:-func shift capture mbist}
corners=${FLAT_CORNERS:-slow fast}
jobs=${FLAT_JOBS:-4}
work=${FLAT_DIR:-build/flat_timing}
mkdir -p "$work"

command -v sta >/dev/null || { echo "FAIL: sta not found"; exit 1; }

# ----------------------------------------------------------------------------
# One sta session per mode and corner
# ----------------------------------------------------------------------------

start=$(date +%s)
for mode in $modes; do
    for corner in $corners; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        log="$work/${mode}_$corner.log"
        rm -f "$log"
        SIGNOFF_MODE=$mode FLAT_CORNER=$corner \
        FLAT_TOP_NETLIST=$top_netlist FLAT_PART_NETLIST=$part_netlist \
        FLAT_TOP_SPEF=${top_spef//CORNER/$corner} FLAT_PART_SPEF=${part_spef//CORNER/$corner} \
            timeout "${FLAT_TIMEOUT:-3600}" sta -no_splash -exit scripts/flat_timing.tcl >"$log" 2>&1 &
    done
done
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

echo "flat timing of muntjac_sic with four sic_part, $(( $(date +%s) - start )) s, logs in $work"
echo
printf "  %-8s %-6s %12s %14s %12s %14s  %s\n" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" result
status=0
failures=""
for mode in $modes; do
    for corner in $corners; do
        log="$work/${mode}_$corner.log"
        result=$(grep -m1 '^RESULT ' "$log" 2>/dev/null)
        if [ -n "$result" ]; then
            set -- $result
            printf "  %-8s %-6s %12s %14s %12s %14s  %s\n" "$2" "$3" "$5" "$6" "$8" "$9" "${10}"
            [ "${10}" = PASS ] || status=1
            failures+=$(grep '^FAIL: ' "$log" | sed "s/^FAIL: /  $mode $corner: /")$'\n'
        else
            reason=$(grep -m1 -E '^(FAIL|Error)' "$log" 2>/dev/null || tail -n1 "$log" 2>/dev/null)
            printf "  %-8s %-6s %12s %14s %12s %14s  %s\n" "$mode" "$corner" - - - - "FAIL (${reason:-no log})"
            status=1
        fi
    done
done
echo
echo "Slacks in ps. Worst paths of each session are listed in its log."
printf "%s" "$failures"
if [ $status -ne 0 ]; then
    echo "FAIL: flat timing"
else
    echo "PASS: flat timing"
fi
exit $status
