#!/usr/bin/env python3
# ============================================================================
# chain_check.py  Scan chain balance, lockup latches and ends
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SYNCHRONIZERS = ("sic_sync", "sic_reset_sync")
TAP_MODULE = "sic_tap"
TAP_CLOCK = "tap_tck"


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain descriptions
# ----------------------------------------------------------------------------

def read_chains(path):
    """Chains of a description written by scan_stitch.tcl."""
    if not path.is_file():
        raise ChainError(f"{path} is missing")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 6 and fields[4] == "length":
            chains.append({"index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                           "length": int(fields[5]), "elements": []})
        elif not chains or not line.startswith("  "):
            raise ChainError(f"{path}:{number}: unexpected line: {line.strip()}")
        elif fields[0] == "block" and len(fields) == 6 and fields[2] == "chain" and fields[4] == "length":
            chains[-1]["elements"].append(("block", fields[1].replace("\\", ""), int(fields[3]), int(fields[5])))
        elif fields[0] == "latch" and len(fields) == 4:
            chains[-1]["elements"].append(("latch", fields[1].replace("\\", ""), fields[2], fields[3]))
        elif fields[0] == "flop" and len(fields) == 4:
            chains[-1]["elements"].append(("flop", fields[1].replace("\\", ""), fields[2], fields[3]))
        else:
            raise ChainError(f"{path}:{number}: unexpected line: {line.strip()}")
    if not chains:
        raise ChainError(f"{path} holds no chain")
    return chains


# ----------------------------------------------------------------------------
# Names from the RTL
# ----------------------------------------------------------------------------

def instances_of(module, rtl):
    """Instance names of a module anywhere in the RTL, parameters skipped."""
    names = set()
    for source in sorted(rtl.glob("*.sv")):
        text = re.sub(r"//[^\n]*", "", source.read_text())
        for match in re.finditer(rf"\b{module}\b\s*", text):
            position = match.end()
            if text.startswith("#", position):
                depth = 0
                position = text.index("(", position)
                while True:
                    depth += {"(": 1, ")": -1}.get(text[position], 0)
                    position += 1
                    if depth == 0:
                        break
            instance = re.match(r"\s*([A-Za-z_]\w*)\s*\(", text[position:])
            if instance:
                names.add(instance.group(1))
    return names


def first_stage(module, rtl):
    """The register of a synchronizer module that samples one of its inputs."""
    source = rtl / f"{module}.sv"
    if not source.is_file():
        raise ChainError(f"{source} is missing")
    text = re.sub(r"//[^\n]*", "", source.read_text())
    inputs = set(re.findall(r"\binput\s+(?:logic\s*)?(?:\[[^\]]*\]\s*)?(\w+)", text))
    stages = {target for target, value in re.findall(r"\b(\w+)\s*<=\s*(\w+)\s*;", text) if value in inputs}
    if len(stages) != 1:
        raise ChainError(f"{source}: no single register samples an input ({sorted(stages)})")
    return stages.pop()


def first_stage_pattern(rtl):
    alternatives = []
    for module in SYNCHRONIZERS:
        register = first_stage(module, rtl)
        instances = instances_of(module, rtl)
        if not instances:
            raise ChainError(f"no instance of {module} in {rtl}")
        alternatives += [f"{re.escape(instance)}/{re.escape(register)}" for instance in sorted(instances)]
    return re.compile(rf"(^|/)({'|'.join(alternatives)})(\[|\$|$)")


def tap_pattern(rtl):
    instances = instances_of(TAP_MODULE, rtl)
    if not instances:
        raise ChainError(f"no instance of {TAP_MODULE} in {rtl}")
    return re.compile(rf"^({'|'.join(re.escape(name) for name in sorted(instances))})/")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def spread(lengths):
    return 100.0 * (max(lengths) - min(lengths)) / max(lengths)


def check_level(level, chains, expected, heads, synchronizer, tap, problems, counts):
    """Checks of one level. At the top, heads gives the partition's stated
    length of each of its chains, and chain i starts with chain i mod n of
    block i div n."""
    per_block = len(heads) if heads else 1
    if sorted(chain["index"] for chain in chains) != list(range(expected)):
        problems.append(f"{level}: chains {sorted(chain['index'] for chain in chains)}, expected 0 to {expected - 1}")
    block_instances = {}
    for chain in chains:
        name = f"{level} chain {chain['index']}"
        index = chain["index"]
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            problems.append(f"{name}: runs from {chain['scan_in']} to {chain['scan_out']}")
        elements = chain["elements"]
        flops = [element for element in elements if element[0] == "flop"]
        blocks = [element for element in elements if element[0] == "block"]
        if not flops:
            problems.append(f"{name}: no flop")
            continue

        # Stated length against the elements, the block segment included
        counted = len(flops) + sum(block[3] for block in blocks)
        if counted != chain["length"]:
            problems.append(f"{name}: stated length {chain['length']}, elements {counted}")
        counts["lengths"] += 1

        # A top chain starts with its block segment
        if heads is not None:
            if len(blocks) != 1 or elements[0][0] != "block":
                problems.append(f"{name}: {len(blocks)} block segments, one at the head expected")
            else:
                _, instance, block_chain, block_length = blocks[0]
                block_instances.setdefault(index // per_block, set()).add(instance)
                if block_chain != index % per_block:
                    problems.append(f"{name}: takes block chain {block_chain}, expected {index % per_block}")
                if block_length != heads.get(block_chain):
                    problems.append(f"{name}: block segment of {block_length}, "
                                    f"the partition states {heads.get(block_chain)}")
        elif blocks:
            problems.append(f"{name}: a block segment in a partition chain")

        # Lockup latches at the block crossing and at every clock change
        previous = None
        latch = None
        for element in elements:
            kind = element[0]
            if kind == "latch":
                if element[2] != "DLLx1":
                    problems.append(f"{name}: lockup {element[1]} is {element[2]}, not DLLx1")
                if previous is not None and previous[0] == "flop" and element[3] != previous[3]:
                    problems.append(f"{name}: lockup {element[1]} on {element[3]} after a {previous[3]} flop")
                latch = element
                continue
            if kind == "flop" and previous is not None:
                if previous[0] == "block":
                    counts["block_crossings"] += 1
                    if latch is None:
                        problems.append(f"{name}: no lockup latch between {previous[1]} and {element[1]}")
                    else:
                        counts["block_latches"] += 1
                elif previous[3] != element[3]:
                    counts["clock_crossings"] += 1
                    if latch is None:
                        problems.append(f"{name}: no lockup latch between {previous[1]} ({previous[3]}) "
                                        f"and {element[1]} ({element[3]})")
                    else:
                        counts["clock_latches"] += 1
                elif latch is not None:
                    counts["spare_latches"] += 1
            if kind == "flop":
                if element[3] == TAP_CLOCK or tap.search(element[1]):
                    problems.append(f"{name}: TAP flop {element[1]} ({element[3]})")
                if synchronizer.search(element[1]):
                    counts["first_stages"] += 1
                if element[1] in counts["seen"]:
                    problems.append(f"{name}: {element[1]} is also on {counts['seen'][element[1]]}")
                counts["seen"][element[1]] = name
            previous = element
            latch = None

        # The last flop before scan_out
        last = flops[-1][1]
        if elements[-1][0] != "flop":
            problems.append(f"{name}: ends on a {elements[-1][0]}, not a flop")
        if synchronizer.search(last):
            problems.append(f"{name}: ends on synchronizer first stage {last}")

    for part, instances in block_instances.items():
        if len(instances) != 1:
            problems.append(f"{level}: chains {per_block * part} to {per_block * part + per_block - 1} "
                            f"take several blocks {sorted(instances)}")
    owners = [min(instances) for instances in block_instances.values()]
    if len(set(owners)) != len(owners):
        problems.append(f"{level}: one block heads the chains of two partitions")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan chain check of the partition and the top")
    parser.add_argument("--part", type=Path, default=ROOT / "build/sic_part/sic_part.chains")
    parser.add_argument("--top", type=Path, default=ROOT / "build/muntjac_sic/muntjac_sic.chains")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--part-chains", type=int, default=4)
    parser.add_argument("--top-chains", type=int, default=16)
    parser.add_argument("--balance", type=float, default=1.0, help="largest spread of lengths, percent")
    parser.add_argument("--verbose", action="store_true", help="list every chain")
    args = parser.parse_args()

    try:
        part = read_chains(args.part)
        top = read_chains(args.top)
        synchronizer = first_stage_pattern(args.rtl)
        tap = tap_pattern(args.rtl)
    except (ChainError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    problems = []
    counts = {"lengths": 0, "block_crossings": 0, "block_latches": 0, "clock_crossings": 0,
              "clock_latches": 0, "spare_latches": 0, "first_stages": 0, "seen": {}}
    check_level("sic_part", part, args.part_chains, None, synchronizer, tap, problems, counts)
    heads = {chain["index"]: chain["length"] for chain in part}
    check_level("muntjac_sic", top, args.top_chains, heads, synchronizer, tap, problems, counts)

    print(f"scan chains: sic_part from {args.part}, muntjac_sic from {args.top}")
    print()
    print(f"  {'level':<12} {'chains':>6} {'shortest':>9} {'longest':>8} {'spread':>8} {'limit':>7}")
    for level, chains in (("sic_part", part), ("muntjac_sic", top)):
        lengths = [chain["length"] for chain in chains]
        balance = spread(lengths)
        verdict = ""
        if balance > args.balance:
            verdict = "  FAIL"
            problems.append(f"{level}: lengths {min(lengths)} to {max(lengths)}, spread {balance:.2f} %, "
                            f"limit {args.balance} %")
        print(f"  {level:<12} {len(chains):>6} {min(lengths):>9} {max(lengths):>8} {balance:>7.2f}% "
              f"{args.balance:>6}%{verdict}")

    if args.verbose:
        print()
        print(f"  {'chain':<16} {'length':>7} {'latches':>8}  clocks, last flop")
        for level, chains in (("sic_part", part), ("muntjac_sic", top)):
            for chain in chains:
                elements = chain["elements"]
                latches = sum(1 for element in elements if element[0] == "latch")
                clocks = sorted({element[3] for element in elements if element[0] == "flop"})
                last = [element[1] for element in elements if element[0] == "flop"][-1:]
                print(f"  {level + ' ' + str(chain['index']):<16} {chain['length']:>7} {latches:>8}  "
                      f"{' '.join(clocks)}, {' '.join(last)}")

    print()
    print(f"  chains whose stated length was counted   {counts['lengths']}")
    print(f"  partition-top crossings with a lockup    {counts['block_latches']} of {counts['block_crossings']}")
    print(f"  clock changes with a lockup              {counts['clock_latches']} of {counts['clock_crossings']}")
    print(f"  lockups where the clock does not change  {counts['spare_latches']}")
    print(f"  synchronizer first stages on the chains  {counts['first_stages']}, none may end a chain")
    print(f"  scan flops on the chains                 {len(counts['seen'])} distinct")
    if counts["block_crossings"] != args.top_chains:
        problems.append(f"{counts['block_crossings']} partition-top crossings, {args.top_chains} expected")

    print()
    for problem in problems[:40]:
        print(f"FAIL: {problem}")
    if len(problems) > 40:
        print(f"FAIL: {len(problems) - 40} more problems")
    print(f"RESULT chains {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
