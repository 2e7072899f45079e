#!/usr/bin/env python3
# ============================================================================
# unit_counts.py  Cells and flops per unit of a synthesized level
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Rows of the size tables, each with the instance paths it takes. A path
# takes every cell below it unless a longer path of another row claims the
# cell. The empty path takes only the level's own cells.
UNITS = {
    "sic_part": [
        ("Lane, combining multiply",            ["datapath.g_lane[*].u_lane.u_combining"]),
        ("Lane, leakage multiply",              ["datapath.g_lane[*].u_lane.u_leakage"]),
        ("Lane, correlation multiply",          ["datapath.g_lane[*].u_lane.u_correlation"]),
        ("Lane, regeneration multiply",         ["datapath.g_lane[*].u_lane.u_regeneration"]),
        ("Lane, adders and registers",          ["datapath.g_lane[*].u_lane"]),
        ("Correlator update (u_update)",        ["datapath.u_update"]),
        ("Rest of the datapath",                ["datapath"]),
        ("Loader (loader)",                     ["loader"]),
        ("Symbol buffer wrappers (buffer)",     ["buffer[*].sram"]),
        ("Coefficient control (coef_ctrl)",     ["coef_ctrl"]),
        ("Pass control (pass_ctrl)",            ["pass_ctrl"]),
        ("Coefficient memory wrapper",          ["coef_sram"]),
        ("Edge registers",                      [""]),
    ],
    "muntjac_sic": [
        ("Output merge (u_merge)",              ["u_merge"]),
        ("Sample distribution (u_dist)",        ["u_dist"]),
        ("Coefficient staging (u_staging)",     ["u_staging"]),
        ("Pass sequencer (u_seq)",              ["u_seq"]),
        ("TAP (u_tap)",                         ["u_tap"]),
        ("Register ring (u_ring)",              ["u_ring"]),
        ("MBIST controller (u_mbist_ctrl)",     ["u_mbist_ctrl"]),
        ("Reset synchronizers and glue",        ["u_reset_sync", ""]),
    ],
}

# Standard cells of the ASAP7 library. Any other leaf is a macro or a
# hardened partition and is left out, as in the level totals.
STANDARD_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_[A-Z]+$")

# Flops are the DFF (and scan SDF) cells. Clock gates and latches are not.
FLOP = re.compile(r"^(DFF|SDF)")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE = re.compile(rf"^module\s+({IDENTIFIER})\s*(\(.*\))?\s*;$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|assign|parameter|localparam)\b", re.S)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)\s*;$", re.S)


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def strip_name(name):
    return name[1:] if name.startswith("\\") else name


def statements(path):
    """Statements of a structural netlist with the line each one starts on."""
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    if "/*" in text or "(*" in text:
        line = text[:text.index("/*" if "/*" in text else "(*")].count("\n") + 1
        raise NetlistError(f"{path}:{line}: unterminated comment or attribute")

    pending = []
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("//", 1)[0].strip()
        if not line:
            continue
        if not pending:
            start = number
            if line == "endmodule":
                yield start, line
                continue
        pending.append(line)
        if line.endswith(";"):
            yield start, " ".join(pending)
            pending = []
    if pending:
        raise NetlistError(f"{path}:{start}: statement not terminated at end of file")


def read_netlist(path):
    """Modules of the netlist, each a list of (cell type, instance name)."""
    modules = {}
    current = None
    for number, statement in statements(path):
        if current is None:
            match = MODULE.match(statement)
            if not match:
                raise NetlistError(f"{path}:{number}: cannot parse '{statement[:60]}'")
            current = strip_name(match.group(1))
            modules[current] = []
        elif statement == "endmodule":
            current = None
        elif DECLARATION.match(statement):
            continue
        else:
            match = INSTANCE.match(statement)
            if not match:
                raise NetlistError(f"{path}:{number}: cannot parse '{statement[:60]}'")
            modules[current].append((strip_name(match.group(1)), strip_name(match.group(2))))
    if current is not None:
        raise NetlistError(f"{path}: module {current} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def find_top(modules):
    used = {cell for cells in modules.values() for cell, _ in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"expected one top module, found {len(tops)} (truncated netlist?)")
    return tops[0]


# ----------------------------------------------------------------------------
# Row assignment
# ----------------------------------------------------------------------------

def path_pattern(path):
    if path == "":
        return re.compile(r"^$")
    return re.compile("^" + re.escape(path).replace(r"\[\*\]", r"\[\d+\]") + r"(\..*)?$")


def count_units(modules, top):
    if top not in UNITS:
        raise NetlistError(f"no unit rows for level {top}")
    rows = UNITS[top]
    patterns = [(index, len(path), path_pattern(path)) for index, (_, paths) in enumerate(rows) for path in paths]
    counts = [[0, 0] for _ in rows]
    unassigned = {}

    def walk(module, prefix, depth):
        if depth > 64:
            raise NetlistError(f"hierarchy too deep at {prefix}")
        for cell, name in modules[module]:
            if cell in modules:
                walk(cell, f"{prefix}.{name}" if prefix else name, depth + 1)
                continue
            if not STANDARD_CELL.match(cell):
                continue
            matches = [(length, index) for index, length, pattern in patterns if pattern.match(prefix)]
            if not matches:
                unassigned[prefix] = unassigned.get(prefix, 0) + 1
                continue
            row = counts[max(matches)[1]]
            row[0] += 1
            if FLOP.match(cell):
                row[1] += 1

    walk(top, "", 0)
    if unassigned:
        listing = ", ".join(f"{path or top} ({count})" for path, count in sorted(unassigned.items()))
        raise NetlistError(f"cells in no unit row: {listing}")
    return [(label, cells, flops) for (label, _), (cells, flops) in zip(rows, counts)]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cells and flops per unit of a synthesized netlist")
    parser.add_argument("netlist", type=Path, help="synth.v of sic_part or muntjac_sic")
    arguments = parser.parse_args()

    try:
        if not arguments.netlist.is_file():
            raise NetlistError(f"{arguments.netlist} is missing")
        modules = read_netlist(arguments.netlist)
        top = find_top(modules)
        rows = count_units(modules, top)
    except (NetlistError, OSError, UnicodeDecodeError) as error:
        print(f"unit_counts: {error}", file=sys.stderr)
        return 1

    width = max(len(label) for label, _, _ in rows) + 2
    print(f"{'Unit':<{width}}{'Cells':>8}{'Flops':>8}    ({top})")
    for label, cells, flops in rows:
        print(f"{label:<{width}}{cells:>8,}{flops:>8,}")
    print(f"{'Total':<{width}}{sum(row[1] for row in rows):>8,}{sum(row[2] for row in rows):>8,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
