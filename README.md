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

![Floorplan of the routed top muntjac_sic (top-route-13, the same layout as top-route-14), drawn with M1 to M3 only: the four partitions in a row (their SRAMs lie inside the abstracts and are not drawn), the top's two staging SRAMs at the lower west, and the top's cells and wiring in the west column and the north and south strips](runs/img/muntjac_sic_floorplan.png)

## Targets and results

Each figure names the run that produced it (run records in `runs/`). The
runs are those of release 1.1: part-route-11 and top-route-14 from one
clean `make signoff`, signed off as part-signoff-11 and top-signoff-14.
Their netlists and views are byte-identical to those of the release's first
build (part-route-10, top-route-13), and the GDS files differ only in their
time stamps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Symbol period, sustained workload | 2,880 cycles at `LANES` 1 | 2,880 | part-signoff-11, top-signoff-14, `+test=workload` |
| Latency, last sample to last output | 2,900 cycles at `LANES` 1 | 2,571 (worst run) | part-signoff-11, top-signoff-14 |
| MBIST from the TAP pins, all 22 memories, whole TAP sequence | 40,000 core cycles | 18,450 (RTL bench); 18,440 on the whole final netlist (9,040 from start to done), 3 stuck bits named with their addresses | top-signoff-14, `+test=mbist`; top-route-14 (`mbist-netlist`) |
| Coverage, lines and branches | 90 % | top 98.7 % and 98.5 %, partition 100 % and 100 % | top-signoff-14, part-signoff-11 |
| Mutants, all modules | 85 % | top 93.3 %, partition 100 % | top-signoff-14, part-signoff-11 |
| Mutants, control logic | 70 % | top 95 %, partition 95 % | top-signoff-14, part-signoff-11 |
| Gate-level runs | every run | 24 of 24 at each level (synthesized and final netlists) | part-signoff-11, top-signoff-14 |
| Partition cells | about 25,000 | 53,345 synthesized, 57,593 placed after routing | part-signoff-11 |
| Partition outline | 54 % routed | 103.356 x 274.320 um, 54.0 % routed (`phys-report`: at most 54 %, passes) | part-route-11 |
| Die | 1.6:1 | 500.192 x 312.620 um (1.600:1) | top-route-14 |
| Partition setup WNS, SS / TT / FF | 0 | +19.1 / +255.7 / +316.4 ps in `func`, `capture`, `mbist`; +3.84 ns in `shift`; TNS 0 | part-signoff-11 |
| Partition hold WNS, SS / TT / FF | 0 | +20.2 / +13.2 / +5.1 ps in every mode; TNS 0 | part-signoff-11 |
| Partition mean insertion, slow / fast | 350 ps | 285.9 / 181.7 ps (views); port skew 16.2 ps at SS | part-route-11, part-signoff-11 |
| Partition IR drop, fed over its pins | 0.4 % | VDD 0.395 %, VSS 0.364 % | part-signoff-11 |
| Partition IR drop, fed at the top's crossings | 0.4 % | VDD 0.403 to 0.442 %, VSS 0.387 to 0.433 % over the four copies: **open** | top-route-14 (`ir-crossings-part`) |
| Partition power, workload / MBIST | workload the higher | 56.52 / 45.53 mW | part-signoff-11, `mbist-power` |
| SLVT share | at most 32 % | 0.6 % partition, 1.3 % top, 0.7 % whole block (by count) | part-route-11, top-route-14 (`phys-report`) |
| Scan chains in a partition | 4, within 1 % | 2,120 to 2,121 flops; shift simulation passes on the routed netlist | part-route-11 |
| Top setup WNS, SS / TT / FF | 0 | +3.7 / +124.4 / +192.7 ps in `func`, `capture`, `mbist`; +15.5 ps SS in `shift` (`scan_en` timed); TNS 0 | top-signoff-14 |
| Top hold WNS, SS / TT / FF | 0 | +21.5 / +11.7 / +6.6 ps in `func`, `capture`, `mbist` (+7.3 ps FF in `shift`); TNS 0 | top-signoff-14 |
| Flat timing, both levels | 0 | setup +15.9 ps slow, hold +5.2 ps fast in `func`, `capture`, `mbist`; `shift` +362.6 / +5.2 ps; TNS 0 | top-route-14 (`flat-timing`) |
| Insertion, clk to every flop and macro | 595 ps | 546.5 ps slow, 346.0 ps fast; skew 96.0 ps slow, 62.9 ps fast (limit 100); lockup latches apart | top-route-14 (`clock-report`) |
| Top port skew, SS / TT / FF | 50 ps | 39.3 / 16.3 / 15.0 ps | top-signoff-14 |
| Top clock-pin slew, TT | 60 ps | 44.5 ps, 0 of 7,506 pins over | top-signoff-14 |
| Top slew | 320 ps | 290.8 ps at SS, 0 pins over | top-signoff-14 |
| Top IR drop | 2.0 % | VDD 1.61 %, VSS 1.73 % | top-signoff-14 |
| Top netlist against the RTL | every item | every item of the routed netlist (rtl 6 of 6, equiv 6 of 6) | top-signoff-14 |
| Power, block, workload / MBIST | workload the higher | 245.41 / 243.30 as the top counts (0.991); 199.35 with the partitions at their MBIST power mW | top-signoff-14, `mbist-power` |
| Top scan chains | 16, within 1 % | 2,576 to 2,577 flops, each ending in the core clock's domain; shift simulation passes on the final netlists | top-route-14 |
| DRC, both levels | 0 | 0 | part-signoff-11, top-signoff-14 |

`LANES` is 1: the first synthesis put the partition at 34,494 cells at one
lane and 47,883 at two, and the rule of the specification (section 4.7) takes
the lane count nearest to 25,000 cells.

## Release 1.1

Release 1.1 is commit 92d93fe, which the clean run below built, with the
project checks and documents of the commits after it. It answers the
findings on the hand-off of release 1.0: `scan_en` is timed in the top's
`shift` mode, MBIST power is compared per partition and the partition's
drop is measured with its feed at the top's crossings, every surviving mutant is caught or proved equivalent,
both MBIST benches count the same whole TAP sequence, the hand-off views
carry output load limits and a `shift` view, the review table is stated at
one lane, the top's clock regions are balanced on one basis with the
partitions, and the scripts keep no run history. The record is
`runs/2026-12-26-release-1.1.rst`; its section 2 gives each change with its
commit.

One `make signoff` in a fresh clone of 92d93fe with an empty build folder
rebuilt both levels from the RTL and ran all 13 steps in 4 h 25 min (runs
part-route-11, top-route-14, part-signoff-11, top-signoff-14; record
`runs/2026-12-26-release-1.1-rebuild.rst`). The release was first built the
same way from b3d0a98 (3 h 52 min, part-route-10 and top-route-13); 92d93fe
adds the symbol-buffer read count to the bench, which every sign-off run
reads, and the second build gave the same netlists. The commits after
92d93fe change no flow, constraint, RTL or bench file: they add project
checks with their CI steps (`make check-bound`, `make mutant-proofs`), the
hand-off's run labels and documents.

- **SIGNOFF PASS sic_part** (27 passed, part-signoff-11) and **SIGNOFF PASS
  muntjac_sic** (29 passed, top-signoff-14).
- Release runs with the locked limits and the recorded figures compared:
  **SIGNOFF PASS sic_part** (29 passed, release-part-4) and **SIGNOFF PASS
  muntjac_sic** (31 passed, release-top-3, the partition's release record
  read by `levels`).
- 12 of the 13 steps of `make signoff` pass; `ir-crossings-part` is OPEN
  (below).
- The partition's netlist is byte-identical to release 1.0's (part-route-9)
  and so are its figures. The top is rebuilt with its clock regions
  balanced at the partitions' basis: flat skew 96.0 / 62.9 ps (was 97.8 /
  72.4), insertion 546.5 / 346.0 ps (was 565.4 / 354.5), flat setup
  +15.9 ps (was +5.2).

What is signed off: the partition `sic_part` and the top `muntjac_sic` with
four copies of it, at 1.0 GHz in ASAP7, in the modes `func`, `shift`,
`capture` and `mbist` at the SS, TT and FF corners. The SRAMs are the
platform's abstract models (`fakeram`), typical-only in timing and without
power data, so every figure on a path or a supply through them is an
estimate (see `doc/integration.rst`).

What stays open:

- The partition's drop with its feed only where the top's M7 straps cross
  its M6 pins is over its 0.4 % share: VDD 0.434 / 0.442 / 0.403 / 0.439 %
  and VSS 0.406 / 0.433 / 0.387 / 0.409 % in copies 0 to 3
  (`ir-crossings-part`, `signoff/pending` row `sic_part_crossings:ir`).
  The whole path stays within its 2.4 % (at most 2.171 %). The fix is a
  strap or pin change at the partition's edge, which rebuilds both levels.
- The flat clock skew at the slow corner, 96.0 ps, is inside its limit of
  100 ps and above the aim of 85 ps: partitions 2 and 3 take their clock
  15.7 ps after 0 and 1, and each partition spreads its sinks over 55.5 ps.
  The top's port skew of `clk` at SS rose from 14.8 to 39.3 ps (limit 50).
- Three mutants survive in sign-off at the top (all 20 and 26, control
  101) and one in the partition (control 101), above the bars. Sign-off
  keeps no list of proved mutants and refuses a bench that binds checks
  inside the design, so own checks stand in: 26, the top's 101 and the
  partition's 101 are proved equivalent by `make mutant-proofs`
  (k-induction; the partition's at one lane only), and 20 is caught by the
  bound clock-gate check of `make check-bound` (run records
  `runs/2026-12-25-mutants.rst` and `runs/2026-12-26-mutants.rst`).
- The utilization of the partition passes at 54.0 % with little room
  (53.97 %).
- A checkout whose files were dated after a copied build was once seen to
  resynthesize the partition although its stamps matched; the cause is not
  traced, and a clean checkout is not affected.

What changed since release 1.0, item by item:

| Item | Release 1.0 | Release 1.1 |
|---|---|---|
| `scan_en` in the top's `shift` mode | held at 1 by case analysis, untimed | timed as a `clk` input at the 10 ns shift period to every SE pin, clock-gate test enable and partition `scan_en` pin; shift setup +15.5 ps SS and hold +7.3 ps FF over all paths (top-signoff-14); tester figures in integration notes section 9 (settle 1.28 ns falling, 1.24 ns rising, hold 0.34 ns) |
| MBIST power | whole block only (243.22 against 245.34 mW) | each partition too: 45.53 against 56.52 mW (0.806); block 243.30 against 245.41 mW as the top counts, 199.35 with the partitions at MBIST (`mbist-power`) |
| Partition drop, feed at the top's crossings | not counted by either level | measured per copy: **open**, see above |
| Surviving mutants | 7 top, 1 partition | 3 top, 1 partition in sign-off (control 103 caught by the symbol-buffer read count); of these, 3 proved equivalent and 1 caught by the bound clock-gate check, outside sign-off (records `runs/2026-12-25-mutants.rst`, `runs/2026-12-26-mutants.rst`) |
| MBIST cycle figures | 18,450 (RTL, whole sequence) beside 9,840 (netlist, start to done) | whole sequence on both: 18,450 RTL, 18,440 netlist (the 10 cycles are the TCK period), 9,040 netlist start to done |
| Hand-off views | scalar input arcs, no output load limits, no `shift` view | every output with `max_capacitance`, `shift` views, boundary closed flat with per-port limits (integration notes sections 2 and 5) |
| Review table | stated at two lanes | stated at one lane as built; two lanes run once (`runs/2026-12-25-lanes-2.rst`) |
| Flat clock skew, slow / fast | 97.8 / 72.4 ps | 96.0 / 62.9 ps |
| Flat insertion, slow / fast | 565.4 / 354.5 ps | 546.5 / 346.0 ps |
| Flat setup slow / hold fast | +5.2 / +5.2 ps | +15.9 / +5.2 ps |
| Top setup / hold WNS | +3.4 / +5.5 ps | +3.7 / +6.6 ps |
| Top port skew of `clk`, SS / TT / FF | 14.8 / 25.0 / 37.0 ps | 39.3 / 16.3 / 15.0 ps |

Hand-off: `make handoff HANDOFF_RUN_muntjac_sic=top-route-14
HANDOFF_RUN_sic_part=part-route-11` in the clean run's checkout wrote 38
files into `build/handoff/` in 6 min, each level's GDS with a sign-off
record that says PASS on it; the MANIFEST is
`runs/2026-12-26-handoff-manifest.txt`. Against the first build's hand-off,
only the GDS and SPEF files differ, in their time stamps. These run labels
are now the defaults of `handoff.mk`.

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
(part-signoff-11, top-signoff-14); the project checks of what `signoff` does
not measure (`scripts/`): scan shift through every chain, MBIST from the TAP
pins on the whole final netlist, four-state reset simulation, flat timing,
flat clock insertion and skew, utilization, Vt mix, chain balance, MBIST
power per partition and the partition's drop at the top's crossings; the
hand-off views (`make handoff`); the RTL freeze; releases 1.0 and 1.1.

Open: the items listed under release 1.1 above. The route ECO swaps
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
placement with its constraint and floorplan checks, and `signoff run
--early` on each level. The steps run side by side where the flow allows,
and each writes its own log in `build/ci/`. A failing step prints the end
of its log and fails the run, which ends with a table of the steps and
their times. The signoff runs share the `JOBS` threads (8 by default), most
of them for the top's mutants. A rehearsal of `.ci/run` from a fresh clone
of e48543d with an empty HOME gave CI PASS, 12 steps in 875 s at the
default 8 threads, beside the top's flow of the release's second build; one
of 555900e (10 steps) took 637 s on an idle machine.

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
| `ir-crossings-part` | `signoff run signoff/sic_part_crossings.toml -D copy=N --only power,ir` | Partition drop with its feed only where the top's M7 straps cross its M6 pins, each copy |
| `crossings-check` | `scripts/part_crossings.tcl` | The committed feed points of each copy against the top just built |

The sign-off's `ir` check fails in `ir-crossings-part` while its item is on
`signoff/pending`, and sign-off then ends `SIGNOFF PARTIAL` (the run is
limited by `--only`); the summary counts the step as OPEN.

Other targets, outside `make signoff`:

- `make pictures` draws the layout pictures of `runs/img/` from the routed
  partition and the top's global-routed and routed databases, and the
  floorplan picture above (`scripts/layout_picture.tcl`).
- `make crossings` writes the partition's feed points at the top's
  crossings (`signoff/sic_part_crossings_N.toml`) from the top just built.
- `make scan-en-timing` reads the tester's scan-enable figures at the pins
  (integration notes, section 9).
- `make handoff` collects the GDS, netlists, parasitics, constraints per
  mode, chain descriptions and the LEF and Liberty views of both levels
  (`func` and `shift`, each output with a `max_capacitance`, each data
  input with a 320 ps `max_transition`) in `build/handoff/`, with a
  MANIFEST of sizes, SHA-1 and runs. For release 1.1 it was run on the
  clean run's layouts (see above); the manifests of both releases are in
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
