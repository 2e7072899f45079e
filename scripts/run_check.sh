#!/usr/bin/env bash
# ============================================================================
# run_check.sh  Run one sign-off step and keep its verdict
# ============================================================================

# Usage: scripts/run_check.sh NAME COMMAND [ARG...]
# The log goes to build/signoff/steps/NAME.log and the exit status to
# NAME.status, so that every step runs and the summary judges them all.

set -u
name=$1
shift
steps=build/signoff/steps
mkdir -p "$steps"

start=$(date +%s)
"$@" > "$steps/$name.log" 2>&1
status=$?
end=$(date +%s)

echo "$status $((end - start))" > "$steps/$name.status"
if [ "$status" -eq 0 ]; then
  echo "PASS  $name ($((end - start)) s)"
else
  echo "FAIL  $name ($((end - start)) s, exit $status): see $steps/$name.log"
fi
exit 0
