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

![Routed partition sic_part](runs/img/sic_part_routed.png)

The design is **not signed off**. Both levels run from RTL to a routed
database through `make signoff`, and sign-off fails at both. The open items
stand in `signoff/pending`. The RTL is not frozen, because the runs below
call for RTL changes (section "RTL freeze").

## Targets and results

Each figure names the run that produced it (run records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Symbol period, sustained workload | 2,880 cycles at `LANES` 1 | 2,880 | bench-1, `+test=workload` |
| Latency, last sample to last output | 2,900 cycles at `LANES` 1 | 2,571 (worst run) | bench-1 |
| MBIST from the TAP pins, all 22 memories | 40,000 core cycles | 18,450 | bench-1, `+test=mbist` |
| Coverage, lines and branches | 90 % | top 98.7 % and 98.5 %, partition 100 % and 100 % | bench-2 |
| Mutants, all modules | 85 % | top 90 % (27 of 30), partition 100 % | bench-2, part-signoff-3 |
| Mutants, control logic | 70 % | top 80 % (16 of 20), partition 95 % | bench-2, part-signoff-3 |
| Partition cells | about 25,000 | 53,345 synthesized, 58,293 routed | part-signoff-3 |
| Partition outline | 54 % routed | 103.356 x 274.320 um, 53.6 % routed | part-route-3 |
| Die | 1.6:1 | 500.192 x 312.620 um (1.600:1) | top-route-1 |
| Partition setup WNS, SS | 0 | +78.7 ps, all modes | part-signoff-3 |
| Partition hold WNS, FF | 0 | -3.4 ps, 8 endpoints, in `signoff/pending` | part-signoff-3 |
| Partition insertion, mean and latest | 350 ps | 286 ps and 317 ps (slow) | part-route-3 |
| Partition clock skew | 100 ps | 54.8 ps | part-signoff-3 |
| Partition IR drop | 0.4 % | 0.403 %, in `signoff/pending` | part-signoff-3 |
| Partition power, workload | | 56.5 mW | part-signoff-3 |
| SLVT share | at most 32 % | 0.6 % partition | part-route-3 |
| Scan chains in a partition | 4, within 1 % | 2,120 to 2,121 flops, shift simulation passes on the routed netlist | part-route-3 |
| Top results | | see `runs/2026-12-23-top-routing.rst` | top-route-1 |

`LANES` is 1: the first synthesis put the partition at 34,494 cells at one
lane and 47,883 at two, and the rule of the specification (section 4.7) takes
the lane count nearest to 25,000 cells.

## RTL freeze

The RTL is not frozen. The sign-off runs call for these RTL changes first:

- The assertion `copy_or_write` in `sic_staging` fires at the first clock
  edge of a simulation that starts from random state, before the
  synchronized reset has acted, so every gate-level run of the partition
  fails (`signoff/pending`, `sic_part:gatesim`).
- The top's long paths from the partitions to the west column, such as the
  one into `u_staging/coef_ready`, need a register stage near the
  partitions (run record of the top).

## Closed and open

Closed: the specification, interface and review table (`doc/`); the bit-exact
reference model (`model/`); the full RTL (`rtl/`); the bench with twelve runs
at both levels, with coverage and mutants above their bars at the top; the
partition from RTL to GDS with its views; the top through routing; the
project checks of what `signoff` does not measure (`scripts/`): scan shift
through every chain, four-state reset simulation, flat timing, flat clock
insertion and skew, utilization, Vt mix and chain balance.

Open: sign-off at both levels (`signoff/pending`), the top's clock skew and
hold, and the RTL freeze.

## Tools and test command

The project needs the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and
Python 3. The test command, which `.ci/run` calls, is:

    make ci

It runs the bench, coverage and (at the top) mutants at both levels through
`signoff`, the lane elaboration check, the four-state reset simulation, the
partition flow through global placement with its constraint and floorplan
checks, and `signoff run --early` on each level. A rehearsal from a fresh
clone with an empty HOME passed in 27 minutes at 4 threads.

`make signoff` is the long run. It rebuilds both levels from the committed
files (partition to GDS and views, then the top to GDS), runs `signoff` on
each with `--record`, and then the project's own checks, each kept with its
verdict under `build/signoff/steps/`. Where `signoff` measures a figure, the
project's scripts do not measure it again; they cover what it leaves out.

| Step | Script | Checks |
|---|---|---|
| `flat-timing` | `scripts/flat_timing.sh` | Setup and hold across both levels, every mode, slow and fast |
| `clock-report` | `scripts/clock_report.tcl` | Insertion from `clk` to every flop and SRAM, 595 ps; 350 ps inside a partition; skew 100 ps |
| `phys-report` | `scripts/phys_report.tcl` | Outlines, utilization, die ratio, SLVT share |
| `chain-check` | `scripts/chain_check.py` | 16 chains within 1 %, lockup latches, chain ends |
| `scan-shift-part`, `scan-shift-top` | `scripts/scan_shift.sh` | A pattern through every chain of the final netlist |
| `reset-xsim` | `scripts/reset_xsim.sh` | Four-state reset simulation |
| `mbist-power` | `scripts/mbist_power.sh` | MBIST run power against the workload's |

`make handoff` collects the GDS, netlists, parasitics, constraints, chain
descriptions and the LEF and Liberty views of both levels in
`build/handoff/`.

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
