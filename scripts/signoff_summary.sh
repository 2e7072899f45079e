#!/usr/bin/env bash
# ============================================================================
# signoff_summary.sh  Verdicts of every sign-off step
# ============================================================================

# Usage: scripts/signoff_summary.sh NAME...
# A step without a status file never ran, which counts as a failure.

set -u
steps=build/signoff/steps
failed=0
open=0

printf '%-20s %-6s %8s\n' step result seconds
for name in "$@"; do
  if [ ! -f "$steps/$name.status" ]; then
    printf '%-20s %-6s %8s\n' "$name" MISSING -
    failed=$((failed + 1))
    continue
  fi
  read -r status seconds < "$steps/$name.status"
  result=PASS
  if [ "$status" -ne 0 ]; then
    result=FAIL
    failed=$((failed + 1))
  elif grep -qE '^(SIGNOFF OPEN|OPEN )' "$steps/$name.log" 2>/dev/null; then
    # Items on the pending list fail but do not stop the run. A run limited
    # by --only ends SIGNOFF PARTIAL even then, so a check marked OPEN counts
    # too.
    result=OPEN
    open=$((open + 1))
  fi
  printf '%-20s %-6s %8s\n' "$name" "$result" "$seconds"
done

for level in sic_part muntjac_sic; do
  if [ -f "build/signoff/$level/report.json" ]; then
    verdict=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" "build/signoff/$level/report.json")
    echo "signoff $level: $verdict"
  fi
done

echo "$failed of $# steps failed, $open open on the pending list"
[ "$failed" -eq 0 ]
