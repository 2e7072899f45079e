#!/usr/bin/env bash
# ============================================================================
# mbist_power.sh  MBIST run power against the sustained workload
# ============================================================================

# Usage: scripts/mbist_power.sh [WORKLOAD_REPORT]
# The IR-drop budget (specification 9.3) takes the higher of the two cases.
# The workload's power comes from the top's sign-off report; the MBIST run's
# from a power-only run of signoff/muntjac_sic.mbist.toml. Fails when either
# figure is missing or the MBIST run draws more than the workload.

set -eu
workload_report=${1:-build/signoff/muntjac_sic/report.json}
out=build/signoff/muntjac_sic_mbist

signoff run signoff/muntjac_sic.mbist.toml --only power -j "${JOBS:-8}" --out "$out"

python3 - "$workload_report" "$out/report.json" <<'PYTHON'
import json
import sys

def power(path):
    figures = json.load(open(path))["figures"]
    if "power_mw" not in figures:
        sys.exit(f"mbist_power: no power_mw in {path}")
    value = figures["power_mw"]
    return value["value"] if isinstance(value, dict) else value

workload = power(sys.argv[1])
mbist = power(sys.argv[2])
print(f"{'case':<12} {'power (mW)':>10}")
print(f"{'workload':<12} {workload:>10.2f}")
print(f"{'mbist':<12} {mbist:>10.2f}")
print(f"mbist / workload = {mbist / workload:.3f}")
if mbist > workload:
    sys.exit("mbist_power: the MBIST run draws more than the workload, so it sets the IR budget")
PYTHON
