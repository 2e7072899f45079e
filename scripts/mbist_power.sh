#!/usr/bin/env bash
# ============================================================================
# mbist_power.sh  MBIST run power against the sustained workload
# ============================================================================

# Usage: scripts/mbist_power.sh [--no-run] [TOP TOP_MBIST PART PART_MBIST]
# The four arguments are sign-off run folders (default build/signoff/NAME).
# The top's and the partition's workload runs come from their sign-off runs.
# The two MBIST runs are power-only runs of signoff/muntjac_sic.mbist.toml and
# signoff/sic_part_mbist.toml, made here unless --no-run is given. The IR-drop
# budget (specification 9.3) takes the higher of the two cases, so the script
# fails when the MBIST run draws more than the workload in the whole block or
# in any partition, and when a figure is missing or cannot be read.

set -eu
run=1
if [ "${1:-}" = "--no-run" ]; then
  run=0
  shift
fi
top=${1:-build/signoff/muntjac_sic}
top_mbist=${2:-build/signoff/muntjac_sic_mbist}
part=${3:-build/signoff/sic_part}
part_mbist=${4:-build/signoff/sic_part_mbist}

if [ "$run" -eq 1 ]; then
  signoff run signoff/muntjac_sic.mbist.toml --only power -j "${JOBS:-8}" --out "$top_mbist"
  signoff run signoff/sic_part_mbist.toml --only power -j "${JOBS:-8}" --out "$part_mbist"
fi

python3 - "$top" "$top_mbist" "$part" "$part_mbist" designs/sic_part.json <<'PYTHON'
import json
import re
import sys

top_dir, top_mbist_dir, part_dir, part_mbist_dir, part_design = sys.argv[1:]
failures = []


def fail(message):
    sys.exit(f"mbist_power: {message}")


def report(folder):
    try:
        return json.load(open(f"{folder}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"cannot read {folder}/report.json ({error})")


def power_check(folder, run_name):
    data = report(folder)
    check = data.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        fail(f"the power check of {folder} did not pass")
    figure = data.get("figures", {}).get("power_mw")
    if figure is None:
        fail(f"no power_mw in {folder}/report.json")
    value = figure["value"] if isinstance(figure, dict) else figure
    total = [item["text"] for item in check.get("items", []) if item.get("name") == "total"]
    if not total or f"on the run {run_name}," not in total[0]:
        fail(f"{folder} is not a power run of {run_name}: {total}")
    return value, check.get("notes", []), data


# Rows of the hardened partition in the top's instance table
def partition_rows(folder):
    path = f"{folder}/power/instances.tsv"
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"unexpected header in {path}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number} not parsed: {line!r}")
        if fields[1] != "sic_part":
            continue
        try:
            rows[fields[0]] = float(fields[5]) * 1e3
        except ValueError:
            fail(f"{path} line {number} not parsed: {line!r}")
    if not rows:
        fail(f"no sic_part instance in {path}")
    return rows


# Whole block
workload, workload_notes, _ = power_check(top_dir, "test=workload")
mbist, mbist_notes, _ = power_check(top_mbist_dir, "test=mbist")

# Partition runs
part_workload, _, _ = power_check(part_dir, "test=workload")
part_mbist, _, part_mbist_report = power_check(part_mbist_dir, "test=mbist")
measured = json.load(open(part_design))["bench"]["instance"].removeprefix("dut.")

# The top counts each hardened copy at the power of the partition's own
# sign-off run, whatever the top's activity. Read that figure from the note,
# so that the block's MBIST power can be taken at the partition's MBIST power.
counted = None
for note in mbist_notes:
    found = re.fullmatch(r"each sic_part counts with the ([0-9.]+) mW of its own run", note)
    if found:
        counted = float(found.group(1))
if counted is None:
    fail(f"no note in {top_mbist_dir}/report.json on how the top counts sic_part")
if abs(counted - part_workload) > 0.01:
    fail(f"the top counts sic_part at {counted} mW, the partition run {part_dir} gives {part_workload:.2f} mW")

# Per partition copy
workload_rows = partition_rows(top_dir)
mbist_rows = partition_rows(top_mbist_dir)
if set(workload_rows) != set(mbist_rows):
    fail(f"the two top runs have different sic_part instances: {sorted(workload_rows)} and {sorted(mbist_rows)}")

print(f"{'instance':<20} {'workload mW':>12} {'mbist mW':>10} {'ratio':>7}  source")
block_mbist = mbist
for name in sorted(workload_rows):
    top_workload_mw = workload_rows[name]
    top_mbist_mw = mbist_rows[name]
    # A zero row means the top did not simulate inside the copy, so the
    # partition's own runs give its figures.
    if top_workload_mw == 0.0 and top_mbist_mw == 0.0:
        copy_workload, copy_mbist = part_workload, part_mbist
        source = f"partition runs ({measured} simulated)"
        block_mbist += part_mbist - counted
    elif top_workload_mw > 0.0 and top_mbist_mw > 0.0:
        copy_workload, copy_mbist = top_workload_mw, top_mbist_mw
        source = "top runs"
    else:
        fail(f"{name} has power in one top run only ({top_workload_mw} and {top_mbist_mw} mW)")
    ratio = copy_mbist / copy_workload
    print(f"{name:<20} {copy_workload:>12.2f} {copy_mbist:>10.2f} {ratio:>7.3f}  {source}")
    if copy_mbist > copy_workload:
        failures.append(f"{name} draws {copy_mbist:.2f} mW in the MBIST run against {copy_workload:.2f} mW, "
                        f"so its IR drop must be judged at the MBIST activity")

print()
print(f"{'block':<20} {'workload mW':>12} {'mbist mW':>10} {'ratio':>7}")
print(f"{'as the top counts':<20} {workload:>12.2f} {mbist:>10.2f} {mbist / workload:>7.3f}")
print(f"{'partitions at mbist':<20} {workload:>12.2f} {block_mbist:>10.2f} {block_mbist / workload:>7.3f}")
if max(mbist, block_mbist) > workload:
    failures.append("the block draws more in the MBIST run than in the workload, so the MBIST run sets the IR budget")

ir = part_mbist_report.get("figures", {}).get("ir_drop_pct")
if ir is not None:
    value = ir["value"] if isinstance(ir, dict) else ir
    print(f"partition IR drop at the MBIST activity: {value:.4f} % ({part_mbist_dir})")

for failure in failures:
    print(f"mbist_power: {failure}")
if failures:
    sys.exit(1)
PYTHON
