#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py  Manifest of the hand-off folder
# ============================================================================

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("muntjac_sic", "sic_part")
CORNERS = {"slow": "SS, 0.63 V, 100 C", "typical": "TT, 0.70 V, 25 C", "fast": "FF, 0.77 V, 0 C"}
MODES = ("func", "shift", "capture", "mbist")


def expected(level):
    files = {
        f"{level}.gds": "Layout" + (", the four partitions merged" if level == "muntjac_sic" else ""),
        f"{level}.lef": "Abstract: outline, signal and supply pins, obstructions",
        f"{level}.v": "Final netlist with scan" + (", partitions as cells" if level == "muntjac_sic" else ""),
        f"{level}.spef": "Parasitics of the level's own routing, the one extraction that every corner takes",
        f"{level}.chains.txt": "Scan chain description (scripts/chain_description.py)",
        f"{level}_stub.v": "Port stub of the hardened block",
    }
    scope = "whole block, partitions included" if level == "muntjac_sic" else "partition"
    for corner, condition in CORNERS.items():
        files[f"{level}_{corner}.lib"] = f"Timing model of the {scope}, {corner} ({condition}), mode func"
        files[f"{level}_shift_{corner}.lib"] = f"Timing model of the {scope}, {corner} ({condition}), mode shift"
        files[f"{level}_latency_{corner}.tcl"] = f"Mean register clock insertion, {corner}"
    for mode in MODES:
        files[f"{level}_{mode}.sdc"] = f"Constraints of mode {mode}, resolved by write_sdc"
    return files


def digest(path, name):
    hasher = hashlib.new(name)
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def rcx_models(rules):
    """Process corners that an OpenRCX rule file holds."""
    if not rules.is_file():
        raise OSError(f"{rules} is missing")
    match = re.search(r"^DensityRate\s+(\d+)", rules.read_text(errors="replace"), re.M)
    if not match:
        raise ValueError(f"{rules}: no DensityRate line")
    return int(match.group(1))


def record_verdict(level, gds_sha256, records):
    for record in records:
        if not record.is_file():
            continue
        report = json.loads(record.read_text())
        if report.get("top") == level and gds_sha256 in report.get("inputs", {}).values():
            return f"sign-off record {record}: {report.get('verdict')} on this GDS"
    return "no sign-off record of this GDS was found"


def commit():
    try:
        head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (git failed)"
    return head + (" with local changes" if dirty else "")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off folder")
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--source", type=Path, required=True, help="folder of the layouts handed over")
    parser.add_argument("--run", action="append", default=[], help="LEVEL=RUN, the run of each layout")
    parser.add_argument("--rcx", type=Path, required=True, help="the platform's extraction rules")
    parser.add_argument("--record", type=Path, action="append", default=[], help="sign-off report.json")
    args = parser.parse_args()

    runs = dict(item.split("=", 1) for item in args.run)
    problems = []
    try:
        models = rcx_models(args.rcx)
    except (OSError, ValueError) as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        return 1
    if models != 1:
        problems.append(f"{args.rcx} holds {models} extraction corners: extract one SPEF for each corner")

    rows = []
    notes = []
    for level in LEVELS:
        folder = args.dir / level
        files = expected(level)
        present = {path.name for path in folder.iterdir()} if folder.is_dir() else set()
        for name in sorted(present - set(files)):
            problems.append(f"{level}/{name} is not a hand-off file")
        for name, description in files.items():
            path = folder / name
            if not path.is_file() or path.stat().st_size == 0:
                problems.append(f"{level}/{name} is missing or empty")
                continue
            rows.append((f"{level}/{name}", path.stat().st_size, digest(path, "sha1"), description,
                         runs.get(level, "unnamed")))
        gds = folder / f"{level}.gds"
        if gds.is_file():
            notes.append(f"{level}: layout of run {runs.get(level, 'unnamed')} from {args.source / level}, "
                         f"{record_verdict(level, digest(gds, 'sha256'), args.record)}")

    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1

    width = max(len(row[0]) for row in rows)
    lines = [
        "Muntjac-SIC hand-off",
        "",
        f"Written by scripts/handoff_manifest.py (make handoff) at commit {commit()}.",
        *notes,
        f"SPEF: {args.rcx} holds one extraction corner, so each level has one SPEF, and the slow,",
        "typical and fast corners all take it.",
        "Liberty: each corner and mode (func, shift) written in an OpenROAD session of its own",
        "(flow/scripts/abstract.tcl), from the constraints without driving cells, with data inputs",
        "limited to 320 ps of transition and outputs to the last load of their arcs.",
        "SDC: each mode resolved by write_sdc (scripts/handoff_sdc.tcl) from constraints/LEVEL.sdc.",
        "",
        f"{'file':<{width}}  {'bytes':>11}  {'sha1':<40}  {'run':<13}  contents",
    ]
    for name, size, sha1, description, run in rows:
        lines.append(f"{name:<{width}}  {size:>11}  {sha1:<40}  {run:<13}  {description}")
    (args.dir / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"MANIFEST: {len(rows)} files in {args.dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
