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

![Floorplan of the routed top muntjac_sic (top-route-15), drawn with M1 to M3 only: the four partitions in a row (their SRAMs lie inside the abstracts and are not drawn), the top's two staging SRAMs at the lower west, and the top's cells and wiring in the west column and the north and south strips](runs/img/muntjac_sic_floorplan.png)

## Targets and results

Each figure names the run that produced it (run records in `runs/`). The
runs are those of release 1.2: part-route-12 and top-route-15 from one
clean `make signoff`, signed off as part-signoff-12 and top-signoff-15.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Symbol period, sustained workload | 2,880 cycles at `LANES` 1 | 2,880 | part-signoff-12, top-signoff-15, `+test=workload` |
| Latency, last sample to last output (a symbol closed early counts from the cycle in which its `NUM_RB x 12`-th beat would have been accepted at one beat a cycle, or from its `smp_last` beat if later) | 2,900 cycles at `LANES` 1 | 2,571 (worst run) | part-signoff-12, top-signoff-15 |
| MBIST from the TAP pins, all 22 memories, whole TAP sequence | 40,000 core cycles | 18,450 (RTL bench); 18,440 on the whole final netlist (9,040 from start to done), 3 stuck bits named with their addresses | top-signoff-15, `+test=mbist`; top-route-15 (`mbist-netlist`) |
| Coverage, lines and branches | 90 % | top 98.7 % and 98.5 %, partition 100 % and 100 % | top-signoff-15, part-signoff-12 |
| Mutants, all modules | 85 % | top 93.3 %, partition 100 % | top-signoff-15, part-signoff-12 |
| Mutants, control logic | 70 % | top 95 %, partition 95 % | top-signoff-15, part-signoff-12 |
| Gate-level runs | every run | 24 of 24 at each level (synthesized and final netlists) | part-signoff-12, top-signoff-15 |
| Partition cells | about 25,000 | 53,345 synthesized, 57,402 placed after routing | part-signoff-12 |
| Partition outline | 54 % routed | 103.356 x 274.320 um, 53.9 % routed (`phys-report`: at most 54 %, passes) | part-route-12 |
| Die | 1.6:1 | 500.192 x 312.620 um (1.600:1) | top-route-15 |
| Partition setup WNS, SS / TT / FF | 0 | +28.1 / +252.1 / +313.7 ps in `func`, `capture`, `mbist`; +3.83 ns in `shift`; TNS 0 | part-signoff-12 |
| Partition hold WNS, SS / TT / FF | 0 | +19.5 / +11.9 / +3.4 ps in every mode; TNS 0 | part-signoff-12 |
| Partition mean insertion, slow / fast | 350 ps | 275.7 / 176.8 ps (views); port skew 12.3 ps at SS | part-route-12, part-signoff-12 |
| Partition IR drop, fed over its pins | 0.4 % | VDD 0.285 %, VSS 0.294 % | part-signoff-12 |
| Partition IR drop, fed at the top's crossings | 0.4 % | VDD 0.285 %, VSS 0.312 %, every copy fed at the same 1,020 VDD and 969 VSS vias | top-route-15 (`ir-crossings-part`, `crossings-check`) |
| Partition power, workload / MBIST | workload the higher | 56.55 / 45.54 mW | part-signoff-12, `mbist-power` |
| SLVT share | at most 32 % | 0.5 % partition, 2.2 % top, 0.7 % whole block (by count) | part-route-12, top-route-15 (`phys-report`) |
| Scan chains in a partition | 4, within 1 % | 2,120 to 2,121 flops; shift simulation passes on the routed netlist | part-route-12 |
| Top setup WNS, SS / TT / FF | 0 | +10.6 / +126.9 / +183.1 ps in `func`, `capture`, `mbist`; +10.9 ps SS in `shift` (`scan_en` timed); TNS 0 | top-signoff-15 |
| Top hold WNS, SS / TT / FF | 0 | +18.3 / +8.2 / +1.3 ps in `func`, `capture`, `mbist` (+1.3 ps FF in `shift`); TNS 0 | top-signoff-15 |
| Flat timing, both levels | 0 | setup +16.1 ps slow, hold +1.3 ps fast in `func`, `capture`, `mbist`; `shift` +342.1 / +1.3 ps; TNS 0 | top-route-15 (`flat-timing`) |
| Insertion, clk to every flop and macro | 595 ps | 528.5 ps slow, 332.7 ps fast; skew 91.0 ps slow, 65.6 ps fast (limit 100); lockup latches apart | top-route-15 (`clock-report`) |
| Top port skew, SS / TT / FF | 50 ps | 22.9 / 20.9 / 29.3 ps | top-signoff-15 |
| Top clock-pin slew, TT | 60 ps | 55.3 ps, 0 of 7,506 pins over | top-signoff-15 |
| Top slew | 320 ps | 298.7 ps at SS, 0 pins over | top-signoff-15 |
| Top IR drop | 2.0 % | VDD 1.84 %, VSS 1.60 % | top-signoff-15 |
| Top netlist against the RTL | every item | every item of the routed netlist (rtl 6 of 6, equiv 6 of 6) | top-signoff-15 |
| Power, block, workload / MBIST | workload the higher | 245.62 / 243.48 as the top counts (0.991); 199.45 with the partitions at their MBIST power mW | top-signoff-15, `mbist-power` |
| Top scan chains | 16, within 1 % | 2,576 to 2,577 flops, each ending in the core clock's domain; shift simulation passes on the final netlists | top-route-15 |
| DRC, both levels | 0 | 0 | part-signoff-12, top-signoff-15 |

`LANES` is 1: the first synthesis put the partition at 34,494 cells at one
lane and 47,883 at two, and the rule of the specification (section 4.7) takes
the lane count nearest to 25,000 cells.

## Release 1.2

Release 1.2 is commit 8951547, which the clean run below built, with the
documents of the commits after it. It closes the one item that release 1.1
left open, the partition's drop with its feed only where the top's M7
straps cross its M6 pins, at its cause, and it traces and fixes the
resynthesis once seen on a re-dated checkout. The record is
`runs/2026-12-26-release-1.2.rst`.

- The top lays an M7 pattern of its own over each partition, from the
  partition's outline (`flow/scripts/pdn_top.tcl`): a VDD strap over every
  VDD M5 strap of the partition, 5.4 um apart from 1.572 um, its VSS strap
  1.088 um east, and one more VDD strap at the east end of the pins. Every
  copy is now fed at the same 1,020 VDD and 969 VSS vias, within 0.5 um
  (VDD) and 2.4 um (VSS) of the pin ends, and one run of
  `ir-crossings-part` serves all four.
- The partition has one more M5 pair at the start of the rows east of its
  west memories (`flow/scripts/pdn_part.tcl`), where the clock buffers at
  the row ends had set its own drop. Its drop with the pins fed whole falls
  from 0.395 % to 0.294 %, and at the crossings from up to 0.442 % to
  0.312 %, against 0.4 %.
- The rebuild rule follows content. ORFS remade its `clock_period.txt` from
  an SDC dated anew and resynthesized after it; the content stamps now date
  that file too, inputs dated after the run count by content, and the
  partition's views follow a hash of their inputs. `make stamp-check`
  shows it on a copy of a built partition (CI step).

One `make signoff` in a fresh clone of 8951547 with an empty build folder
rebuilt both levels from the RTL and ran all 13 steps in 4 h 27 min, 10:18 to 14:45 on 2026-12-26 (runs
part-route-12, top-route-15, part-signoff-12, top-signoff-15).

- **SIGNOFF PASS sic_part** (27 passed, part-signoff-12) and **SIGNOFF PASS
  muntjac_sic** (29 passed, top-signoff-15).
- Release runs with the locked limits and the recorded figures compared:
  **SIGNOFF PASS sic_part** (29 passed, release-part-5) and **SIGNOFF PASS
  muntjac_sic** (31 passed, release-top-4, the partition's release record
  read by `levels`).
- All 13 steps of `make signoff` pass and none is open, among them
  `ir-crossings-part` (VDD 0.285 %, VSS 0.312 %) and `crossings-check`
  (the four copies fed at the committed points).

![The partitions' feed at the west end of g_part[1] in top-route-15, M6 and M7 only: the partition's M6 pins (east to west), the top's M7 pairs laid over them from the partition's outline, and one of the top's M7 straps in the channel to the west](runs/img/muntjac_sic_feed.png)

What is signed off: the partition `sic_part` and the top `muntjac_sic` with
four copies of it, at 1.0 GHz in ASAP7, in the modes `func`, `shift`,
`capture` and `mbist` at the SS, TT and FF corners. The SRAMs are the
platform's abstract models (`fakeram`), typical-only in timing and without
power data, so every figure on a path or a supply through them is an
estimate (see `doc/integration.rst`).

What stays open:

- The flat clock skew at the slow corner, 91.0 ps, is inside its limit of
  100 ps and above the aim of 85 ps.
- The top's VDD drop rose from 1.61 % to 1.84 % (limit 2.0 %), worst at a
  clock buffer of the north strip. The core grid's M7 straps now stop at
  the partitions' halo, and the short pieces left in the north strip reach
  the M8 mesh through 8 VDD V7 arrays instead of 47 (VSS: 94, as before).
  Letting them run on to the halo edge should restore them (not tried). The whole path
  stays within its 2.4 % (at most 2.15 %).
- Three mutants survive in sign-off at the top (all 20 and 26, control
  101) and one in the partition (control 101), above the bars. Sign-off
  keeps no list of proved mutants and refuses a bench that binds checks
  inside the design, so own checks stand in: 26, the top's 101 and the
  partition's 101 are proved equivalent by `make mutant-proofs`
  (k-induction; the partition's at one lane only), and 20 is caught by the
  bound clock-gate check of `make check-bound` (run records
  `runs/2026-12-25-mutants.rst` and `runs/2026-12-26-mutants.rst`).
- The utilization of the partition passes at 53.9 % against 54 %.
- Hold at FF passes with 1.3 ps at the top and in flat timing (release
  1.1: 6.6 and 5.2 ps), and the top's clock-pin slew at TT is 55.3 ps
  against 60 ps (44.5 ps).
- `bump-sources` still follows file dates; it takes seconds and writes the
  same file.

What changed since release 1.1, item by item:

| Item | Release 1.1 | Release 1.2 |
|---|---|---|
| Top M7 over the partitions | 10.8 um pitch from the die origin, each copy placed differently under it: 18 to 20 straps a partition, 9 or 10 crossings of each pin | laid from each partition's outline: 39 straps a partition (20 VDD, 19 VSS), 20 VDD and 19 VSS crossings of each pin, the same in every copy |
| Partition drop, feed at the top's crossings | VDD 0.403 to 0.442 %, VSS 0.387 to 0.433 %: **open** | VDD 0.285 %, VSS 0.312 % in every copy: passes (`ir-crossings-part`) |
| Partition drop, pins fed whole | VDD 0.395 %, VSS 0.364 % | VDD 0.285 %, VSS 0.294 % |
| Cost at the top | M7 tracks over a partition 176 of 1,615 taken (10.9 %), 3,876 V6 arrays on the partitions' pins | 390 of 1,615 (24.1 %), 7,956 V6 arrays; global-route overflow 0, M7 use 1.02 % |
| Re-dated checkout | resynthesized the partition, cause not traced | traced to ORFS's `clock_period.txt`; fixed and tested (`make stamp-check`) |
| Partition setup / hold WNS, SS / FF | +19.1 / +5.1 ps | +28.1 / +3.4 ps |
| Top setup WNS SS / hold WNS FF | +3.7 / +6.6 ps | +10.6 / +1.3 ps |
| Flat setup slow / hold fast | +15.9 / +5.2 ps | +16.1 / +1.3 ps |
| Flat clock skew, slow / fast | 96.0 / 62.9 ps | 91.0 / 65.6 ps |
| Flat insertion, slow / fast | 546.5 / 346.0 ps | 528.5 / 332.7 ps |
| Top IR drop, VDD / VSS | 1.61 / 1.73 % | 1.84 / 1.60 % (section 5 of the record) |

Hand-off: `make handoff HANDOFF_RUN_muntjac_sic=top-route-15
HANDOFF_RUN_sic_part=part-route-12` in the clean run's checkout wrote
38 files into `build/handoff/`, each level's GDS with a sign-off record
that says PASS on it; the MANIFEST is `runs/2026-12-26-handoff-manifest-1.2.txt`.
These run labels are now the defaults of `handoff.mk`.

## Release 1.1

Release 1.1 is commit 92d93fe, signed off at both levels from one clean
`make signoff` (part-signoff-11, top-signoff-14; release runs release-part-4
and release-top-3, each SIGNOFF PASS; records
`runs/2026-12-26-release-1.1.rst` and
`runs/2026-12-26-release-1.1-rebuild.rst`, hand-off manifest
`runs/2026-12-26-handoff-manifest.txt`). It left the partition's drop at
the top's crossings open, which release 1.2 closes.

## Release 1.0

Release 1.0 is commit ddfab12, signed off at both levels from one clean
`make signoff` (part-signoff-9, top-signoff-12; release runs release-part-2
and release-top-1, each SIGNOFF PASS; record `runs/2026-12-25-release-1.0.rst`,
hand-off manifest `runs/2026-12-25-handoff-manifest.txt`). It stays
buildable from its commit. Release 1.1 rebuilds its partition byte for byte
(the final netlist of part-route-10 equals part-route-9's); the top differs
in its clock tree and everything built after it.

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
parasitics, the register tree by region and the route ECO (top-route-12),
setup is met at every corner (+3.4 ps at SS). The partition's slew miss
came from constants at kept module boundaries, whose tie nets global
placement had joined again (one with 64 loads); the flow now splits them
after placement, with no RTL change.

## Closed and open

Closed: the specification, interface and review table (`doc/`); the bit-exact
reference model (`model/`); the full RTL (`rtl/`); the bench with its runs at
both levels, with coverage and mutants above their bars; both levels from
RTL to GDS by one `make signoff` from a clean checkout, each SIGNOFF PASS
(part-signoff-12, top-signoff-15); the project checks of what `signoff` does
not measure (`scripts/`): scan shift through every chain, MBIST from the TAP
pins on the whole final netlist, four-state reset simulation, flat timing,
flat clock insertion and skew, utilization, Vt mix, chain balance, MBIST
power per partition and the partition's drop at the top's crossings; the
hand-off views (`make handoff`); the RTL freeze; releases 1.0, 1.1 and 1.2.

Open: the items listed under release 1.2 above. The route ECO swaps
thresholds only, and buffering on the routed top is not part of the flow.

## Tools and test command

The project needs the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, Yosys with read_slang, OpenROAD, OpenSTA (`sta`), Verilator,
Icarus Verilog, SymbiYosys (`sby`) with Yices and Python 3. The test
command, which `.ci/run` calls, is:

    make ci

It runs the bench, coverage and (at the top) mutants at both levels through
`signoff`, the lane elaboration check, the four-state reset simulation, the
verdict cases of the project checks (`make check-cases`: MBIST logs over the
cycle limit or without their figure, a partition whose MBIST power exceeds
its workload's, each of which must fail), the bound clock-gate check on the
RTL and on a mutant copy (`make check-bound`), the equivalence proofs of
three mutants with their broken variants (`make mutant-proofs`), the
partition flow through global
placement with its constraint and floorplan checks, the rebuild decisions
on a copy of what it built (`scripts/stamp_check.sh`), and `signoff run
--early` on each level. The steps run side by side where the flow allows,
and each writes its own log in `build/ci/`. A failing step prints the end
of its log and fails the run, which ends with a table of the steps and
their times. The signoff runs share the `JOBS` threads (8 by default), most
of them for the top's mutants. Rehearsals of `.ci/run` from a fresh clone
with an empty HOME at 6 threads (`JOBS=6`) gave CI PASS, 13 steps, in
698 s for 8951547 beside the partition's flow of the release build and in
1,022 s for 63d7444 beside the top's release run.

`make signoff` is the long run. It rebuilds both levels from the committed
files (partition to GDS and views, then the top to GDS), runs `signoff` on
each with `--record`, and then the project's own checks, each kept with its
verdict under `build/signoff/steps/`. The partition's steps run beside the
top's flow. Where `signoff` measures a figure, the project's scripts do not
measure it again; they cover what it leaves out. The summary at the end
lists each of the 13 steps as PASS, FAIL or OPEN (a check on
`signoff/pending` failed) and fails if any step failed or is missing.

| Step | Script | Checks |
|---|---|---|
| `signoff-part`, `signoff-top` | `signoff run signoff/LEVEL.toml --record` | Every sign-off check of each level |
| `flat-timing` | `scripts/flat_timing.sh` | Setup and hold across both levels, every mode, slow and fast |
| `clock-report` | `scripts/clock_report.tcl` | Insertion from `clk` to every flop and SRAM, 595 ps; 350 ps inside a partition; skew 100 ps over flops and macros (lockup latches listed apart) |
| `phys-report` | `scripts/phys_report.tcl` | Outlines, utilization, die ratio, SLVT share |
| `chain-check` | `scripts/chain_check.py` | 16 chains within 1 %, lockup latches, chain ends |
| `scan-shift-part`, `scan-shift-top` | `scripts/scan_shift.sh` | A pattern through every chain of the final netlist |
| `reset-xsim` | `scripts/reset_xsim.sh` | Four-state reset simulation |
| `mbist-netlist` | `scripts/mbist_netlist.sh` | MBIST from the TAP pins on the whole final netlist: the whole TAP sequence within 40,000 cycles, three stuck bits named |
| `mbist-power` | `scripts/mbist_power.sh` | MBIST run power against the workload's, for the block and each partition |
| `ir-crossings-part` | `signoff run signoff/sic_part_crossings.toml --only power,ir` | Partition drop with its feed only at the vias where the top's M7 straps cross its M6 pins |
| `crossings-check` | `scripts/part_crossings.tcl` | The four copies fed at the same points, and those the committed feed points (`signoff/sic_part_crossings_feed.toml`) |

`ir-crossings-part` ends `SIGNOFF PARTIAL`, since the run is limited by
`--only`, and passes when its two checks pass. A check on
`signoff/pending` would make a step OPEN; no item is pending in release 1.2.

Other targets, outside `make signoff`:

- `make pictures` draws the layout pictures of `runs/img/` from the routed
  partition and the top's global-routed and routed databases, the
  floorplan picture above and the picture of the partitions' feed
  (`scripts/layout_picture.tcl`).
- `make crossings` writes the partition's feed points at the top's
  crossings (`signoff/sic_part_crossings_feed.toml`) from the top just
  built, and fails unless the four copies are fed alike.
- `make stamp-check` copies the checkout and the built partition with its
  views, dates every source anew, and shows with ORFS dry runs that nothing
  would be rebuilt; then it changes one floorplan script and shows that the
  floorplan and the later stages would be redone and synthesis kept
  (`scripts/stamp_check.sh`).
- `make scan-en-timing` reads the tester's scan-enable figures at the pins
  (integration notes, section 9).
- `make handoff` collects the GDS, netlists, parasitics, constraints per
  mode, chain descriptions and the LEF and Liberty views of both levels
  (`func` and `shift`, each output with a `max_capacitance`, each data
  input with a 320 ps `max_transition`) in `build/handoff/`, with a
  MANIFEST of sizes, SHA-1 and runs. For release 1.2 it was run on the
  clean run's layouts (see above); the manifests of the releases are in
  `runs/`.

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
