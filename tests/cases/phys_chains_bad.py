#!/usr/bin/env python3
# ============================================================================
# phys_chains_bad.py  Faulty chain descriptions for chain_check.py
# ============================================================================
#
# Each case copies the good partition and top descriptions with one fault,
# and chain_check.py must fail on every case with the problem named below.
#
#   scripts/chain_check.py --part OUT/CASE.part.chains --top OUT/CASE.top.chains

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent


def chains(text):
    """The description as a list of chains, each a header and its element lines."""
    result = []
    for line in text.splitlines():
        if line.startswith("chain "):
            result.append([line, []])
        else:
            result[-1][1].append(line)
    return result


def write(chain_list):
    return "".join(header + "\n" + "".join(line + "\n" for line in lines) for header, lines in chain_list)


def restate(chain, change):
    header, lines = chain
    length = int(header.split()[-1]) + change
    return [re.sub(r"length \d+$", f"length {length}", header), lines]


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

def cut_short(part, top):
    # Top chain 5 loses 40 flops of its own segment and says so
    lines = top[5][1]
    flops = [i for i, line in enumerate(lines) if line.startswith("  flop ")]
    drop = set(flops[-41:-1])
    top[5] = restate([top[5][0], [line for i, line in enumerate(lines) if i not in drop]], -40)
    return part, top, "muntjac_sic: lengths ... spread above 1 %"


def wrong_length(part, top):
    # Partition chain 1 states one flop more than it has
    part[1] = restate(part[1], 1)
    return part, top, "sic_part chain 1: stated length against elements"


def missing_clock_lockup(part, top):
    # The lockup latch where top chain 2 passes from clk to ring_clk is gone
    lines = top[2][1]
    index = max(i for i, line in enumerate(lines) if line.startswith("  latch "))
    del lines[index]
    return part, top, "muntjac_sic chain 2: no lockup latch between clk and ring_clk flops"


def missing_block_lockup(part, top):
    # The lockup latch behind the block segment of top chain 7 is gone
    lines = top[7][1]
    del lines[1]
    return part, top, "muntjac_sic chain 7: no lockup latch after the block"


def synchronizer_end(part, top):
    # A synchronizer's first stage is moved to the end of top chain 4
    for header, lines in top:
        for i, line in enumerate(lines):
            if "/stage1" in line and line.endswith(" clk") and line.startswith("  flop "):
                stage = lines.pop(i)
                top[4][1].append(stage)
                top[4] = restate(top[4], 1)
                header_index = top.index([header, lines])
                top[header_index] = restate(top[header_index], -1)
                return part, top, "muntjac_sic chain 4: ends on synchronizer first stage"
    raise SystemExit("no synchronizer first stage on a clk segment")


def tap_flop(part, top):
    # A TAP register joins top chain 9 behind a lockup latch
    top[9][1] += ["  latch scan_lockup_9_extra DLLx1 clk",
                  "  flop u_tap/ir\\[0\\]$_DFF_PN0_ SDFHx1_ASAP7_75t_L tap_tck",
                  "  latch scan_lockup_9_back DLLx1 tap_tck",
                  top[9][1][-1]]
    del top[9][1][-5]
    top[9] = restate(top[9], 1)
    return part, top, "muntjac_sic chain 9: TAP flop"


def chain_missing(part, top):
    # The description of top chain 15 was cut off
    del top[15]
    return part, top, "muntjac_sic: chains 0 to 14, expected 0 to 15"


CASES = {
    "cut_short": cut_short,
    "wrong_length": wrong_length,
    "missing_clock_lockup": missing_clock_lockup,
    "missing_block_lockup": missing_block_lockup,
    "synchronizer_end": synchronizer_end,
    "tap_flop": tap_flop,
    "chain_missing": chain_missing,
}


def main():
    parser = argparse.ArgumentParser(description="Faulty chain descriptions")
    parser.add_argument("--part", type=Path, default=ROOT / "build/sic_part/sic_part.chains")
    parser.add_argument("--top", type=Path, default=ROOT / "build/muntjac_sic/muntjac_sic.chains")
    parser.add_argument("--out", type=Path, default=ROOT / "build/phys_cases")
    args = parser.parse_args()

    part_text = args.part.read_text()
    top_text = args.top.read_text()
    args.out.mkdir(parents=True, exist_ok=True)
    for name, fault in CASES.items():
        part, top, expected = fault(chains(part_text), chains(top_text))
        (args.out / f"{name}.part.chains").write_text(write(part))
        (args.out / f"{name}.top.chains").write_text(write(top))
        print(f"{name:<22} {expected}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
