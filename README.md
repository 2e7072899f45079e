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

![Routed top muntjac_sic with its four partitions, top-route-12 (power mesh on M8 and M9 in front)](runs/img/muntjac_sic_routed.png)

## Release 1.0

Release 1.0 is commit ddfab12. One `make signoff` in a fresh clone of that
commit, with an empty build folder, rebuilt both levels from the RTL and ran
every sign-off step in 3 h 38 min (runs part-route-9, top-route-12,
part-signoff-9, top-signoff-12; record `runs/2026-12-25-release-1.0.rst`):

- **SIGNOFF PASS sic_part** (27 checks passed) and **SIGNOFF PASS
  muntjac_sic** (29 checks passed), with `signoff/pending` empty.
- The release runs, `signoff run signoff/LEVEL.toml --release`, each
  with the locked limits and the recorded figures compared: **SIGNOFF PASS
  sic_part** (29 passed, release-part-2) and **SIGNOFF PASS muntjac_sic**
  (31 passed, release-top-1, the partition's release record read by
  `levels`).
- All 11 steps of `make signoff` pass: flat timing of the whole block
  (setup +5.2 ps, hold +5.2 ps), flat clock insertion and skew (565.4 ps
  and 97.8 ps slow), MBIST from the TAP pins on the whole final netlist
  (9,840 cycles, three stuck bits named), scan shift through every chain of
  both levels, the four-state reset simulation, chain balance, utilization
  and Vt mix, and the MBIST run's power against the workload's.

What is signed off: the partition `sic_part` and the top `muntjac_sic` with
four copies of it, at 1.0 GHz in ASAP7, in the modes `func`, `shift`,
`capture` and `mbist` at the SS, TT and FF corners. The SRAMs are the
platform's abstract models (`fakeram`), typical-only in timing and without
power data, so every
figure on a path or a supply through them is an estimate (see
`doc/integration.rst`).

What stays open: the slow flat clock skew (97.8 ps) is 2.2 ps inside its
limit of 100 ps and above the aim of 85 ps; the utilization of the
partition passes at 54.0 % with little room (53.97 %); seven mutants
survive at the top and one in the partition, above the bars but without a
better test yet (listed in the release record); a checkout whose
files were dated after a copied build was once seen to resynthesize the
partition although its stamps matched, and the cause is not traced.

Hand-off views: `make handoff` writes them from the built layouts into
`build/handoff/muntjac_sic/` and `build/handoff/sic_part/` (GDS, LEF,
Liberty at slow, typical and fast, final netlist, SPEF (one extraction,
which every corner takes), SDC per mode, scan chain description) with `build/handoff/MANIFEST`; the manifest
of release 1.0 is `runs/2026-12-25-handoff-manifest.txt`.

Only documents and the run labels of the hand-off's manifest
(`handoff.mk`) changed after the run; the flow, constraints, RTL and check
scripts did not.

## Targets and results

Each figure names the run that produced it (run records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Symbol period, sustained workload | 2,880 cycles at `LANES` 1 | 2,880 | part-signoff-9, top-signoff-12, `+test=workload` |
| Latency, last sample to last output | 2,900 cycles at `LANES` 1 | 2,571 (worst run) | part-signoff-9, top-signoff-12 |
| MBIST from the TAP pins, all 22 memories | 40,000 core cycles | 18,450 (RTL bench); 9,840 start to done on the whole final netlist, 3 stuck bits named with their addresses | top-signoff-12, `+test=mbist`; top-route-12 (`mbist-netlist`) |
| Coverage, lines and branches | 90 % | top 98.7 % and 98.5 %, partition 100 % and 100 % | top-signoff-12, part-signoff-9 |
| Mutants, all modules | 85 % | top 90 %, partition 100 % | top-signoff-12, part-signoff-9 |
| Mutants, control logic | 70 % | top 80 %, partition 95 % | top-signoff-12, part-signoff-9 |
| Gate-level runs | every run | 24 of 24 at each level (synthesized and final netlists) | part-signoff-9, top-signoff-12 |
| Partition cells | about 25,000 | 53,345 synthesized, 57,593 placed after routing | part-signoff-9 |
| Partition outline | 54 % routed | 103.356 x 274.320 um, 54.0 % routed (`phys-report`: at most 54 %, passes) | part-route-9 |
| Die | 1.6:1 | 500.192 x 312.620 um (1.600:1) | top-route-12 |
| Partition setup WNS, SS / TT / FF | 0 | +19.1 / +255.7 / +316.4 ps in `func`, `capture`, `mbist`; +3.84 ns in `shift`; TNS 0 | part-signoff-9 |
| Partition hold WNS, SS / TT / FF | 0 | +20.2 / +13.2 / +5.1 ps in every mode; TNS 0 | part-signoff-9 |
| Partition mean insertion, slow / fast | 350 ps | 285.9 / 181.7 ps (views); port skew 16.2 ps at SS | part-route-9, part-signoff-9 |
| Partition IR drop | 0.4 % | VDD 0.395 %, VSS 0.364 % | part-signoff-9 |
| Partition power, workload | | 56.52 mW | part-signoff-9 |
| SLVT share | at most 32 % | 0.6 % partition, 1.4 % top, 0.7 % whole block (by count) | part-route-9, top-route-12 (`phys-report`) |
| Scan chains in a partition | 4, within 1 % | 2,120 to 2,121 flops; shift simulation passes on the routed netlist | part-route-9 |
| Top setup WNS, SS / TT / FF | 0 | +3.4 / +121.6 / +189.5 ps in `func`, `capture`, `mbist`; +21.8 ps SS in `shift`; TNS 0 | top-signoff-12 |
| Top hold WNS, SS / TT / FF | 0 | +21.4 / +13.9 / +5.5 ps in `func`, `capture`, `mbist` (+6.8 ps FF in `shift`); TNS 0 | top-signoff-12 |
| Flat timing, both levels | 0 | setup +5.2 ps slow, hold +5.2 ps fast in `func`, `capture`, `mbist`; `shift` +368.3 / +7.7 ps; TNS 0 | top-route-12 (`flat-timing`) |
| Insertion, clk to every flop and macro | 595 ps | 565.4 ps slow, 354.5 ps fast; skew 97.8 ps slow, 72.4 ps fast (limit 100); lockup latches apart | top-route-12 (`clock-report`) |
| Top port skew, SS / TT / FF | 50 ps | 14.8 / 25.0 / 37.0 ps | top-signoff-12 |
| Top clock-pin slew, TT | 60 ps | 46.1 ps, 0 of 7,506 pins over | top-signoff-12 |
| Top slew | 320 ps | 287.8 ps at SS, 0 pins over | top-signoff-12 |
| Top IR drop | 2.0 % | VDD 1.61 %, VSS 1.73 % | top-signoff-12 |
| Top netlist against the RTL | every item | every item of the routed netlist (rtl 6 of 6, equiv 6 of 6) | top-signoff-12 |
| Power, MBIST run against workload | workload the higher | 243.22 against 245.34 mW (0.991) | top-signoff-12, `mbist-power` |
| Top scan chains | 16, within 1 % | 2,576 to 2,577 flops, each ending in the core clock's domain; shift simulation passes on the final netlists | top-route-12 |
| DRC, both levels | 0 | 0 | part-signoff-9, top-signoff-12 |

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
parasitics, the register tree by region and the route ECO (top-route-12),
setup is met at every corner (+3.4 ps at SS). The partition's slew miss
came from constants at kept module boundaries, whose tie nets global
placement had joined again (one with 64 loads); the flow now splits them
after placement, with no RTL change.

## Closed and open

Closed: the specification, interface and review table (`doc/`); the bit-exact
reference model (`model/`); the full RTL (`rtl/`); the bench with twelve runs
at both levels, with coverage and mutants above their bars; both levels from
RTL to GDS by one `make signoff` from a clean checkout, each SIGNOFF PASS
(part-signoff-9, top-signoff-12); the project checks of what `signoff` does
not measure (`scripts/`): scan shift through every chain, MBIST from the TAP
pins on the whole final netlist, four-state reset simulation, flat timing,
flat clock insertion and skew, utilization, Vt mix and chain balance; the
hand-off views (`make handoff`); the RTL freeze; release 1.0.

Open: the regions of the top's register tree are balanced on global routing
with offsets measured from the routed extraction of top-route-7, and the
flat clock report passes at 97.8 ps at the slow corner, 2.2 ps inside its
limit of 100 and above the aim of 85. The route ECO swaps thresholds only,
and buffering on the routed top is not part of the flow. The utilization of
the partition passes at 54.0 % with little room (53.97 %). A checkout whose
files were dated after an existing copy of the build was seen to
resynthesize the partition, although its stamps matched; the cause is not
traced (a copy with the files dated back before the build did not, and a
clean checkout with an empty build is not affected).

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
default), most of them for the top's mutants. A rehearsal of `.ci/run` from a fresh clone of fe7c77d (the release
run's flow, constraints and scripts; later commits change documents only)
with an empty HOME exited 0 in 13 min 32 s at the default 8 threads, beside
the top's release run at 8 threads.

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
`build/handoff/`, with a MANIFEST of sizes, SHA-1 and runs. For release 1.0
it was run in the clean run's checkout on its layouts (top-route-12,
part-route-9): 32 files, each level's GDS with a sign-off record that says
PASS on it, the MANIFEST copied in `runs/2026-12-25-handoff-manifest.txt`
(its "local changes" are the sign-off record `runs/signoff.csv` that
`make signoff` had just written).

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
