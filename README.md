# Muntjac-SIC

Muntjac-SIC is the iterative residual self-interference canceller of a 4T4R
SBFD radio unit. Per subcarrier it takes the residual and leakage reference of
four receive ports, makes up to three passes over each uplink-subband OFDM
symbol (960 subcarriers in 80 resource blocks), and delivers the combined,
equalized subcarrier of the last pass. It is one hierarchical ASAP7 block at
1.0 GHz: four identical hardened partitions (`sic_part`, 20 resource blocks
each, 5 SRAMs each) and a top (`muntjac_sic`, 2 SRAMs) with sample
distribution, pass sequencer, output merge, register ring, IEEE 1149.1 TAP and
MBIST controller.

![Routed top muntjac_sic with its four partitions, top-route-10 (power mesh on M8 and M9 in front)](runs/img/muntjac_sic_routed.png)

The design is **not yet signed off at the top**. One `make signoff` in a
fresh clone with an empty build folder rebuilt both levels and ran every
sign-off step (runs part-route-8, top-route-10, part-signoff-8,
top-signoff-10; record `runs/2026-12-25-release-run.rst`). The partition
ends **SIGNOFF PASS sic_part**, and its release run
(`signoff run signoff/sic_part.toml --release`) passes too. The top routes in
1 h 40 min at 12 threads with 0 violations and meets setup and hold at every
corner and mode, slew, IR drop and port skew; its sign-off ends **SIGNOFF
FAIL** on one item class only: clock-pin slew of 80.6 ps at TT (limit 60) at
7 of 7,506 pins, on a leaf of the TAP clock, now listed in `signoff/pending`
(the run also failed `electrical` on that file's old slew row, since the slew
it listed no longer fails; the row is removed). Every project step passes,
flat timing across both levels (setup +10.9 ps, hold +5.2 ps) and the flat
clock report (skew 94.5 ps slow, 71.9 ps fast) included. Release 1.0 is not
made, because the top is not signed off.

After the clean run, the TAP clock's leaves are split from 60 um of span
(commit 776a4b7). That top (top-route-11, rebuilt from its tree step on a
copy of the clean build, not by a clean `make signoff`) passes `clocks` (44
of 44) and `electrical` with every other design check, flat timing (+5.2 ps
setup, +5.2 ps hold) and the clock report (97.8 ps); its sign-off failed
only `levels`, because the copy lacked the partition's sign-off record. A
clean `make signoff` at the current commit and the release runs remain.

The clean run was started three times in the same clone. The first start
(commit 8651c51) built the partition and its views from the empty folder and
then stopped, as did the second (670128e), on two faults of the Makefile's
schedule that an empty build shows and an incremental one does not; both were
fixed (670128e, 2e8aa65). The third start (2e8aa65) found the partition up to
date and rebuilt the top from synthesis, then ran every step. The flow and
its inputs did not change between the three starts; only the Makefile and
the ORFS call of `flow/flow.mk` did.

## Targets and results

Each figure names the run that produced it (run records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Symbol period, sustained workload | 2,880 cycles at `LANES` 1 | 2,880 | part-signoff-6, `+test=workload` |
| Latency, last sample to last output | 2,900 cycles at `LANES` 1 | 2,571 (worst run) | part-signoff-6 |
| MBIST from the TAP pins, all 22 memories | 40,000 core cycles | 18,450 (RTL bench); 9,840 start to done on the whole final netlist, 3 stuck bits named with their addresses | part-signoff-8, `+test=mbist`; top-route-10 (`mbist-netlist`) |
| Coverage, lines and branches | 90 % | top 98.7 % and 98.5 %, partition 100 % and 100 % | CI rehearsal of 08edd07, part-signoff-4b |
| Mutants, all modules | 85 % | top 90 % (27 of 30), partition 100 % | CI rehearsal of 08edd07, part-signoff-4b |
| Mutants, control logic | 70 % | top 80 % (16 of 20), partition 95 % | CI rehearsal of 08edd07, part-signoff-4b |
| Gate-level runs of the partition | every run | 24 of 24 (synthesized and final netlists) | part-signoff-6 |
| Partition cells | about 25,000 | 53,345 synthesized, 57,593 placed after routing | part-signoff-6 |
| Partition outline | 54 % routed | 103.356 x 274.320 um, 54.0 % routed (`phys-report`: at most 54 %, passes) | part-route-8 |
| Die | 1.6:1 | 500.192 x 312.620 um (1.600:1) | top-route-10 |
| Partition setup WNS, SS / TT / FF | 0 | +19.1 / +255.7 / +316.4 ps in `func`, `capture`, `mbist`; +3.84 ns in `shift`; TNS 0 | part-signoff-8 |
| Partition hold WNS, SS / TT / FF | 0 | +20.2 / +13.2 / +5.1 ps in every mode; TNS 0 | part-signoff-8 |
| Partition mean insertion, slow / fast | 350 ps | 285.9 / 181.7 ps (views); port skew 16.2 ps at SS | part-route-8, part-signoff-8 |
| Partition IR drop | 0.4 % | VDD 0.395 %, VSS 0.364 % | part-signoff-8 |
| Partition power, workload | | 56.52 mW | part-signoff-8 |
| SLVT share | at most 32 % | 0.6 % partition, 1.4 % top, 0.7 % whole block (by count) | part-route-8, top-route-10 (`phys-report`) |
| Scan chains in a partition | 4, within 1 % | 2,120 to 2,121 flops; shift simulation passes on the routed netlist | part-route-8 |
| Top setup WNS, SS / TT / FF | 0 | +4.7 / +122.9 / +190.5 ps in `func`, `capture`, `mbist`; +20.3 ps SS in `shift`; TNS 0 | top-signoff-10 |
| Top hold WNS, SS / TT / FF | 0 | +21.9 / +13.4 / +6.4 ps in `func`, `capture`, `mbist` (+7.0 ps FF in `shift`); TNS 0 | top-signoff-10 |
| Flat timing, both levels | 0 | setup +10.9 ps slow, hold +5.2 ps fast in `func`, `capture`, `mbist`; `shift` +362.1 / +7.5 ps; TNS 0 | top-route-10 (`flat-timing`) |
| Insertion, clk to every flop and macro | 595 ps | 559.7 ps slow, 348.7 ps fast; skew 94.5 ps slow, 71.9 ps fast (limit 100); lockup latches apart | top-route-10 (`clock-report`) |
| Top port skew, SS / TT / FF | 50 ps | 16.8 / 28.9 / 40.3 ps | top-signoff-10 |
| Top clock-pin slew, TT | 60 ps | **80.6 ps, 7 of 7,506 pins over** (a TAP clock leaf; in `signoff/pending`) | top-signoff-10 |
| Top IR drop | 2.0 % | VDD 1.61 %, VSS 1.73 % | top-signoff-10 |
| Top netlist against the RTL | every item | every item of the routed netlist (rtl 6 of 6, equiv 6 of 6) | top-signoff-10 |
| Power, MBIST run against workload | workload the higher | 243.21 against 245.33 mW (0.991) | top-signoff-10, `mbist-power` |
| Top scan chains | 16, within 1 % | 2,576 to 2,577 flops, each ending in the core clock's domain; shift simulation passes on the final netlists | top-route-10 |

`LANES` is 1: the first synthesis put the partition at 34,494 cells at one
lane and 47,883 at two, and the rule of the specification (section 4.7) takes
the lane count nearest to 25,000 cells.

## RTL freeze

The RTL is frozen at commit 2f5daa0. From then on an RTL change needs a
reason from a report, a review or a failing test, and is recorded in this
section. The sign-off runs called for three changes, all of them landed:

| Change | Reason | Commit |
|---|---|---|
| The assertion `copy_or_write` in `sic_staging` waits for the first reset, and the bench holds the design's assertions off until its power-up reset | Gate-level runs from random and all-ones starts stopped at the first clock edge (24 of 24 pass since, part-signoff-4) | bf1b521, a610f55 |
| `flush_req` is the MBIST controller's `busy` flag; `admit_valid` and the bank of the loading symbol come from the distributor's input register; the output and skid registers hold the beat index and words once, and the port adds the two constant index bits; the credit return holds one bit a partition | Synthesis had merged these equal registers and folded the constant bits, and sign-off's comparison of the routed top with its RTL failed in 5,071 next states (top-route-2). On the placed netlist of the new RTL it passes 6 of 6 items (top-route-3) | 2f5daa0 |

The top's setup misses on routed parasitics needed no register stage. The
worst path (`smp_valid` into `u_dist`, -155.7 ps at SS, top-route-2) had
four gates, of which one NAND2 took 476 ps behind an unbuffered wire; the
flow then skipped repair after global routing. With repair on global-route
parasitics, the register tree by region and the route ECO (top-route-10),
setup is met at every corner (+4.7 ps at SS). The partition's slew miss
came from constants at kept module boundaries, whose tie nets global
placement had joined again (one with 64 loads); the flow now splits them
after placement, with no RTL change.

## Closed and open

Closed: the specification, interface and review table (`doc/`); the bit-exact
reference model (`model/`); the full RTL (`rtl/`); the bench with twelve runs
at both levels, with coverage and mutants above their bars; the partition
from RTL to GDS with its views and its sign-off (SIGNOFF PASS); the project checks of what
`signoff` does not measure (`scripts/`): scan shift through every chain,
four-state reset simulation, flat timing, flat clock insertion and skew,
utilization, Vt mix and chain balance; the RTL freeze.

Open: the top's sign-off (top-signoff-10) on clock-pin slew at one TAP
clock leaf (80.6 ps at TT against 60, 7 pins); the split of the TAP clock's
leaves from 60 um of span (776a4b7) clears it in top-route-11, which is not
a clean run. The regions are balanced on global routing with
offsets measured from the routed extraction of top-route-7; the clock report
passes at 94.5 ps, close to its limit of 100 and above the aim of 85. The
route ECO swaps thresholds only, and buffering on the routed top is not part
of the flow. The utilization of the partition passes at 54.0 % with little
room (53.97 %). A checkout whose files were dated after an existing copy of
the build was seen to resynthesize the partition, although its stamps
matched; the cause is not traced (a copy with the files dated back before
the build did not). Release 1.0 is not made.

## Tools and test command

The project needs the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and
Python 3. The test command, which `.ci/run` calls, is:

    make ci

It runs the bench, coverage and (at the top) mutants at both levels through
`signoff`, the lane elaboration check, the four-state reset simulation, the
partition flow through global placement with its constraint and floorplan
checks, and `signoff run --early` on each level. The steps run side by side
where the flow allows, and each writes its own log in `build/ci/`. A failing
step prints the end of its log and fails the run, which ends with a table of
the steps and their times. The signoff runs share the `JOBS` threads (8 by
default), most of them for the top's mutants. A rehearsal of `.ci/run` from a fresh clone of 2e8aa65 (the clean run's
commit; later commits change documents, the hand-off and the top's tree
step, which CI does not reach) with an empty
HOME exited 0 in 12 min 29 s at the default 8 threads, beside the top's
routing at 12 threads.

`make signoff` is the long run. It rebuilds both levels from the committed
files (partition to GDS and views, then the top to GDS), runs `signoff` on
each with `--record`, and then the project's own checks, each kept with its
verdict under `build/signoff/steps/`. Where `signoff` measures a figure, the
project's scripts do not measure it again; they cover what it leaves out.

| Step | Script | Checks |
|---|---|---|
| `flat-timing` | `scripts/flat_timing.sh` | Setup and hold across both levels, every mode, slow and fast |
| `clock-report` | `scripts/clock_report.tcl` | Insertion from `clk` to every flop and SRAM, 595 ps; 350 ps inside a partition; skew 100 ps over flops and macros (lockup latches listed apart) |
| `phys-report` | `scripts/phys_report.tcl` | Outlines, utilization, die ratio, SLVT share |
| `chain-check` | `scripts/chain_check.py` | 16 chains within 1 %, lockup latches, chain ends |
| `scan-shift-part`, `scan-shift-top` | `scripts/scan_shift.sh` | A pattern through every chain of the final netlist |
| `reset-xsim` | `scripts/reset_xsim.sh` | Four-state reset simulation |
| `mbist-netlist` | `scripts/mbist_netlist.sh` | MBIST from the TAP pins on the whole final netlist, 40,000 cycles, three stuck bits named |
| `mbist-power` | `scripts/mbist_power.sh` | MBIST run power against the workload's |

`make pictures` draws the layout pictures of `runs/img/` from the routed
partition and the top's global-routed and routed databases
(`scripts/layout_picture.tcl`).

`make handoff` collects the GDS, netlists, parasitics, constraints, chain
descriptions and the LEF and Liberty views of both levels in
`build/handoff/`, with a MANIFEST of sizes, SHA-1 and runs. It was built
from the clean run's layouts (top-route-10, part-route-8): 32 files, the
MANIFEST copied in `runs/2026-12-25-handoff-manifest.txt`. The top's files
come from a layout that is not signed off, as the MANIFEST states.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, review table, integration notes |
| `model/` | Bit-exact reference model and the case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | Bench, SRAM models, fault package; generated cases |
| `constraints/` | SDC of each level, every mode |
| `flow/` | ORFS configuration and Tcl hooks per level |
| `signoff/`, `design.json`, `designs/` | Sign-off configuration, locked limits, open items |
| `scripts/` | Project checks that `signoff` does not make |
| `runs/` | Run table, run records, layout pictures |
