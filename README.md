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

![Placed top level, four partitions in one row](runs/img/muntjac_sic_placed.png)

The design is **not signed off**. Its RTL, bench, constraints and flow reach
placement at both levels; clock tree, routing, GDS and the full sign-off run
are the next work.

## Targets and results

Each figure names the run that produced it (run records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Symbol period, sustained workload | 2,880 cycles at `LANES` 1 | 2,880 | bench-1, `+test=workload` |
| Latency, last sample to last output | 2,900 cycles at `LANES` 1 | 2,571 (worst run) | bench-1 |
| MBIST from the TAP pins, all 22 memories | 40,000 core cycles | 18,450 | bench-1, `+test=mbist` |
| Stuck bit named by memory and address | named | memory 13, address 90 | bench-1, `+test=mbist_stuck` |
| Partition cells | about 25,000 | 34,494 (flat synthesis), 53,349 (flow synthesis) | lanes-synth |
| Top cells | about 14,000 | 20,150 (flow synthesis) | lanes-synth |
| Placed partition setup WNS, SS, `func` | -50 ps or better | +162.9 ps, TNS 0 | part-place-1 |
| Placed top setup WNS, SS, `func` | -50 ps or better | +47.3 ps, TNS 0 | top-place-1 |
| Scan chains at the block pins | 16, within 1 % | 16 of 2,576 to 2,577 flops | top-place-1 |
| Partition utilization, routed | 54 % | 45.5 % placed (routing not run) | part-place-1 |
| Partition outline | from R8 rule | 109.3 x 289.2 um | part-place-1 |
| Die | 1.6:1 | 524.0 x 327.5 um (1.6:1) | top-place-1 |
| Scan chains in a partition | 4, within 1 % | 4 of 2,120 to 2,121 flops | part-place-1 |
| SLVT share | at most 32 % | 0 % placed partition | part-place-1 |
| Mutants, all modules | 85 % | 83.3 % (25 of 30), open in `signoff/pending` | bench-1 |
| Mutants, control logic | 70 % | 80 % (16 of 20) | bench-1 |
| Clock insertion, skew, IR drop, routed timing, DRC, LVS | specification | not run | |

`LANES` is 1: the first synthesis put the partition at 34,494 cells at one
lane and 47,883 at two, and the rule of the specification (section 4.7) takes
the lane count nearest to 25,000 cells.

## Closed and open

Closed: the specification, interface and review table (`doc/`); the bit-exact
reference model (`model/`); the full RTL (`rtl/`); the bench with twelve runs,
passing at both levels under `signoff run --only lock,design,bench`; the
four-state reset simulation (`scripts/reset_xsim.sh`); constraints for the four
modes (`constraints/`); the flow through detailed placement at both levels
with the floorplan and scan checks (`flow/`, `scripts/check_floorplan.tcl`).

Open: clock trees, routing, GDS and hand-off views; the full sign-off at both
levels; coverage; one more mutant to catch; the scan shift simulation, flat
timing, insertion and IR scripts. The open sign-off items stand in
`signoff/pending`.

## Tools and test command

The project needs the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and
Python 3. The test command, which `.ci/run` calls, is:

    make ci

It runs the bench at both levels through `signoff`, the lane elaboration
check, the four-state reset simulation, the partition flow through global
placement with its constraint and floorplan checks, and `signoff run --early`
on each level. `make signoff` is the long run that rebuilds and judges every
level.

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
