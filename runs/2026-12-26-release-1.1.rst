.. ===========================================================================
.. 2026-12-26-release-1.1.rst  The clean make signoff of release 1.1
.. ===========================================================================

==========================================
The Clean ``make signoff`` of Release 1.1
==========================================

1 Runs
======

This is the record of the release's first build. After it, the bench gained
the symbol-buffer read count (92d93fe), and release 1.1 was built again
from that commit with the same netlists (run record
``2026-12-26-release-1.1-rebuild``).

One ``make signoff`` in a fresh clone of commit b3d0a98, with an empty build
folder, on this machine at the pinned thread counts (partition 8, top 12,
sign-off 3 for the partition and 8 for the top). It started at 23:19 on
2026-12-25 and ended at 03:11 on 2026-12-26 (3 h 52 min). Run names:

===============  =============================================================
Run              What it is
===============  =============================================================
part-route-10    ``sic_part`` from synthesis to GDS and its views
top-route-13     ``muntjac_sic`` from synthesis to GDS on part-route-10's views
part-signoff-10  ``signoff run signoff/sic_part.toml --record`` (step
                 ``signoff-part``)
top-signoff-13   ``signoff run signoff/muntjac_sic.toml --record`` (step
                 ``signoff-top``)
release-part-3   ``signoff run signoff/sic_part.toml --release --out
                 build/signoff/release-sic_part`` on part-route-10, 3 threads
release-top-2    ``signoff run signoff/muntjac_sic.toml --release --out
                 build/signoff/release-muntjac_sic`` on top-route-13, 8 threads
===============  =============================================================

As for release 1.0, the two release runs were made from the working
checkout with its build folder pointing at the clean run's build, so that
sign-off compared the locked limits, and ``runs/signoff.csv`` was copied
from the clean run's record first.

Commits after b3d0a98 change no flow, constraint or RTL file. They change
project checks and documents:

- 28f6a45: the MBIST netlist step's verdict is one function, which
  ``--verdict RUN_DIR`` also runs on logs already written; ``make
  check-cases`` (a new CI step) judges the verdict cases and the MBIST power
  case.
- 792d403: the sign-off summary counts a step as OPEN when a check in its
  log is OPEN (section 3).
- 3dee094: ``scripts/scan_en_timing.tcl`` (``make scan-en-timing``) reads
  the tester's scan-enable figures.
- ``scripts/holdoff_mutant_proof.sh`` proves the top's mutant 101
  equivalent (run record ``2026-12-25-mutants``, section 6).
- The floorplan picture is drawn with M1 to M3 only (``make pictures``),
  and the hand-off's run labels name the release 1.1 runs (``handoff.mk``).
- This record, the README, the integration notes, the specification's and
  review table's figures, the run table, the sign-off record and the
  pictures.

The changed checks were run again on the clean run's layouts from the final
checkout (section 3).

2 What Changed Since Release 1.0
================================

Each finding on the hand-off of release 1.0 was fixed at its cause in the
commits below; the figures quoted before the clean run were read on
the release 1.0 layouts (top-route-12, part-route-9) and are replaced by the
clean run's in sections 4 to 7.

Scan enable in shift (64776e4)
  ``constraints/muntjac_sic.sdc`` leaves ``scan_en`` free in ``shift``
  (``test_mode`` 1) and times it as a ``clk`` input at the 10 ns shift
  period, with the 4 ns budget of the scan ports, to every scan flop's SE
  pin (``clk`` and ``ring_clk``), every clock gate's test enable and each
  partition's ``scan_en`` pin, as the partition's SDC already did. The
  scan flops' D false path is kept with its reason. On the release 1.0
  layout: setup at least +4.26 ns SS and hold at least +56 ps FF on the
  ``scan_en`` paths; timed endpoints in ``shift`` 58,942 to 66,383, and
  timing exceptions 23 to 22. The hand-off ``shift`` SDC carries it, and
  integration notes section 9 gives the tester's figures (settle 1.27 ns
  before the first capture pulse, 1.24 ns before the next shift pulse, hold
  0.35 ns, change window 0.5 to 4.3 ns after a ``clk`` edge, b3d0a98).

MBIST power per partition and the partition's feed (c7879ab, 374a83b, a7f1e78, 093a789, 9baec07)
  ``scripts/mbist_power.sh`` compares each partition copy as well as the
  block. The top's power tables give zero for a hardened copy, so the
  partition's figures come from its own runs: the workload of
  part-signoff and an MBIST run of ``signoff/sic_part_mbist.toml``
  (partition bench on ``test=mbist``). On release 1.0 a partition drew
  45.53 mW in MBIST against 56.52 mW at workload (0.806), and the block
  199.26 mW against 245.34 mW; the partition's drop at MBIST activity was
  0.377 % / 0.347 %. ``tests/cases/mbist_power_high`` (a partition at
  60.10 mW in MBIST) fails the step, and ``make check-cases`` runs it.

  The top feeds a partition's M6 pins only through the V6 vias under its
  M7 straps, about every 10.8 um, while the partition's own IR check feeds
  its pins along their whole length. Specification section 9.3 now states
  that neither level counted the drop along the pins between the
  crossings. The new step ``ir-crossings-part`` runs
  ``signoff/sic_part_crossings.toml`` once for each copy with its feed
  points at the crossings of the top just built (``make crossings``,
  ``scripts/part_crossings.tcl``; step ``crossings-check`` compares the
  committed lists with the new top). On release 1.0 it read VDD 0.434,
  0.442, 0.403 and 0.439 % and VSS 0.406, 0.433, 0.387 and 0.409 % against
  the 0.4 % share. This is open, on ``signoff/pending`` as
  ``sic_part_crossings:ir``; both levels together stay within the 2.4 %
  at the power itself.

Mutants (aef579d, 9e1fc48, 9cbf056, 681bada)
  Every survivor of release 1.0 was read and given a test where one from
  the ports could catch it (run record ``2026-12-25-mutants``): all 21 is
  caught by ``mbist_stuck`` reads while ``DONE`` is clear, control 99 by the
  symbol period check of ``workload``, control 102 by the ``merge_hold``
  case of ``backpressure``; all 26 is proved equivalent by
  ``scripts/credit_mutant_proof.sh`` and control 101 by
  ``scripts/holdoff_mutant_proof.sh`` (k-induction, each with a broken
  variant that fails; the second script came after the clean run and
  changes no file that the run read); partition 101 is read as equivalent
  (a reading, not a proof); all 20 and control 103 still survive, since the checks that
  catch them by hand are bound assertions, which sign-off's design check
  refuses. The message of commit 9cbf056 says that its test kills mutant
  26; it does not, and the mutant record corrects it.

MBIST cycle figures (7d6279d, 28f6a45)
  The netlist bench's figure ``mbist_netlist_cycles`` is the whole TAP
  sequence, from the first ``tap_tck`` to the end of the scan that clears
  ``START`` after the fail-address readout, counted as the RTL bench's
  ``mbist_cycles``; start to done is kept as ``mbist_netlist_done_cycles``.
  The 790-cycle gap of release 1.0 (19,240 against 18,450) was one status
  read more (+1,200), one load of ``MBIST_STATUS`` fewer (-400) and the
  ``tap_tck`` period (40.0 against 40.022 ns, -10); integration notes
  section 8 gives both benches' figures with one definition. The step's
  verdict is one function that ``--verdict`` also runs on written logs, and
  ``tests/cases/mbist_verdict`` shows it failing on a whole sequence of
  40,001 cycles and on a log without the figure.

Hand-off views and boundary notes (00916f9, 7ebdb50)
  Every output of a view carries a ``max_capacitance``: the largest load of
  its arc tables (92.16 fF, the port buffer's own limit), or 10 fF, the load
  the arc was written at, for ``out_data[32]`` and ``out_data[74]``, whose
  arcs are scalars. At the top no partition output is above 29.19 fF. The
  ``shift`` views of both levels are written, one session a corner.
  Integration notes sections 2 and 5 state that the boundary is closed flat
  (netlist and SPEF) with the per-port limits, the neighbour's hold
  requirement at each unsynchronized port, that ``ring_clk`` is not pulsed
  during capture, and the exact bound of a ring update (interface section
  1.3: ``clk`` edges 3, 4 or 5 after the request edge).

Review table (2e42138)
  Rows R1, R2 and section 2 of the review table are stated at ``LANES`` 1
  as built (2,880 and 2,900 cycles). The RTL bench ran once at ``LANES`` 2
  (run record ``2026-12-25-lanes-2``): 12 of 12 runs pass, symbol period
  1,440, latency 1,132 of 1,460 cycles.

Clock balance (08da23d)
  See section 6.

Scripts and README (08da23d, this record)
  The run history in the heads of ``abstract.tcl``, ``cts_top.tcl``,
  ``dpl_reach.tcl``, ``eco_route.tcl``, ``grt_pre_top.tcl``,
  ``grt_post_top.tcl`` and ``constraints/muntjac_sic.sdc`` moved to
  section 8 of this record; the scripts keep what they do and their
  hazards. ``make pictures`` draws the floorplan picture of the README
  (``picture-top-floorplan``: the routed top with M1 to M3 only, since the
  straps of M4 to M9 cover the strips, so that the partitions, the staging
  memories and the top's cells and wiring show).

3 Summary
=========

``scripts/signoff_summary.sh`` at the end of ``make signoff``:

::

  step                 result  seconds
  signoff-part         PASS       2766
  scan-shift-part      PASS        148
  ir-crossings-part    PASS       2681
  signoff-top          PASS       2837
  mbist-power          PASS        592
  flat-timing          PASS        353
  clock-report         PASS        231
  phys-report          PASS          5
  chain-check          PASS          0
  scan-shift-top       PASS       1138
  mbist-netlist        PASS       2047
  reset-xsim           PASS         28
  crossings-check      PASS          5
  signoff sic_part: PASS
  signoff muntjac_sic: PASS
  0 of 13 steps failed, 0 open on the pending list

The summary of b3d0a98 showed ``ir-crossings-part`` as PASS. Its four runs
are limited by ``--only power,ir``, and sign-off then ends each with
``SIGNOFF PARTIAL`` even where an item on the pending list failed (each
logs ``OPEN ir``), so the summary's test for ``SIGNOFF OPEN`` never matched.
The summary of 792d403 counts a step as OPEN when a check in its log is
OPEN. Run from the final checkout over the same step logs, it gives:

::

  step                 result  seconds
  signoff-part         PASS       2766
  scan-shift-part      PASS        148
  ir-crossings-part    OPEN       2681
  signoff-top          PASS       2837
  mbist-power          PASS        592
  flat-timing          PASS        353
  clock-report         PASS        231
  phys-report          PASS          5
  chain-check          PASS          0
  scan-shift-top       PASS       1138
  mbist-netlist        PASS       2047
  reset-xsim           PASS         28
  crossings-check      PASS          5
  signoff sic_part: PASS
  signoff muntjac_sic: PASS
  0 of 13 steps failed, 1 open on the pending list

Sign-off verdicts:

===============  ===================================================================
Run              Verdict
===============  ===================================================================
part-signoff-10  SIGNOFF PASS sic_part: 27 passed; not applicable: lock, frozen,
                 antenna, rebuilt, levels, faults, record
top-signoff-13   SIGNOFF PASS muntjac_sic: 29 passed; not applicable: lock, frozen,
                 antenna, faults, record
release-part-3   SIGNOFF PASS sic_part: 29 passed (lock and record compared);
                 not applicable: frozen, antenna, rebuilt, levels, faults
release-top-2    SIGNOFF PASS muntjac_sic: 31 passed (lock, record and levels
                 compared); not applicable: frozen, antenna, faults
===============  ===================================================================

The checks changed after b3d0a98, run on the clean run's layouts from the
final checkout:

- ``scripts/mbist_netlist.sh --verdict build/mbist_netlist/run`` on the
  step's own four logs: MBIST PASS, 4 runs judged, the same verdicts as
  the step.
- ``make check-cases``: the passing verdict case passes, the over-limit
  (40,001 cycles) and missing-figure cases fail, and the MBIST power case
  with a partition at 60.10 mW fails, each as expected. With the over-limit
  log set to 18,440 cycles the target itself failed.
- ``make scan-en-timing`` on top-route-13 and part-route-10 (6 min, both
  corners): integration notes section 9.
- CI: ``.ci/run`` from a fresh clone of 28f6a45 with an empty HOME: CI
  PASS, 10 steps in 638 s, beside the partition's flow at 8 threads. Later
  commits add Makefile targets and change scripts that CI does not call.

4 sic_part (part-route-10, part-signoff-10)
===========================================

Built in 43 min at 8 threads (synthesis from 23:19, views at 00:02;
detailed routing 25 min). Its final netlist is byte-identical to
part-route-9's (SHA-1 d8083edc...), its views give the same insertion
(285.9 / 219.8 / 181.7 ps at slow, typical and fast), and its sign-off
figures and recorded figures are those of part-signoff-9: the record check
of release-part-3 compared 18 of 18.

==============================  ==============================================
Figure                          part-signoff-10
==============================  ==============================================
Setup WNS SS / TT / FF          +19.1 / +255.7 / +316.4 ps in ``func``,
                                ``capture``, ``mbist``; +3.84 ns SS in
                                ``shift``; TNS 0
Hold WNS SS / TT / FF           +20.2 / +13.2 / +5.1 ps in every mode; TNS 0
Port skew SS / TT / FF          16.2 / 12.4 / 12.0 ps
Clock-pin slew, TT              32.5 ps, 0 of 8,481 pins over 60 ps
IR drop VDD / VSS               0.395 % / 0.364 % (limit 0.4 %), fed over
                                its whole M6 pins
IR drop at the top's crossings  VDD 0.434 / 0.442 / 0.403 / 0.439 %, VSS
                                0.406 / 0.433 / 0.387 / 0.409 % in copies 0
                                to 3 (``ir-crossings-part``, open)
Power, workload / MBIST         56.52 / 45.53 mW
Mutants, all / control          100 % / 95 % (survivor: control 101)
Die                             103.356 x 274.320 um, 54.0 % routed
Placed cells                    57,593; SLVT 0.6 % by count
Scan chains                     4 of 2,120 to 2,121 flops
==============================  ==============================================

5 muntjac_sic (top-route-13, top-signoff-13)
============================================

Synthesis began at 00:03, once the partition's views were written; the GDS
was written at 02:14. Detailed routing took 1 h 46 min at 12 threads and
ended with 0 violations. The tree step split 12 leaves (9 of the TAP clock) and
balanced the regions at 462.8 ps on placement; on global routing, with the
offsets measured on top-route-12, it predicted the routed region means at
487.9 to 504.9 ps and the blocks at 496.1 ps, and inserted 11 region delay
buffers. The route ECO read setup +3.7 ps and hold +4.7 ps on its own
extraction and made one threshold swap (``u_tap/_1671_``, OR5x1 to LVT).

==============================  ==============================================
Figure                          top-signoff-13
==============================  ==============================================
Setup WNS SS / TT / FF          +3.7 / +124.4 / +192.7 ps in ``func``,
                                ``capture``, ``mbist``; +15.5 ps SS in
                                ``shift``; TNS 0
Worst setup path                ``g_part[2].u_part/scan_out[0]`` to
                                ``scan_lockup_8_0/D``
Hold WNS SS / TT / FF           +21.5 / +11.7 / +6.6 ps in ``func``,
                                ``capture``, ``mbist``; +7.3 ps FF in
                                ``shift``; TNS 0
Port skew SS / TT / FF (clk)    39.3 / 16.3 / 15.0 ps (limit 50)
Clock-pin slew, TT              44.5 ps, 0 of 7,506 pins over 60 ps
Slew, worst                     290.8 ps at SS at ``g_part[3].u_part/cw_data
                                [9]`` (limit 320), 0 pins over
IR drop VDD / VSS               1.606 % / 1.729 % (limit 2.0 %)
Power, workload / MBIST         245.41 / 243.30 as the top counts; 199.35 with the partitions at 45.53 mW
Mutants, all / control          93.3 % / 90 % (survivors: all 20, all 26,
                                control 101, control 103)
Timed endpoints, exceptions     66,383 and 22 (58,942 and 23 in release 1.0)
Die                             500.192 x 312.620 um (1.600:1)
Placed cells                    28,633; SLVT 1.3 % of the top, 0.7 % of the
                                block by count
Scan chains                     16 of 2,576 to 2,577 flops
DRC                             0 violations
==============================  ==============================================

Project steps on top-route-13:

- flat-timing (353 s): setup +15.9 ps slow, hold +5.2 ps fast in ``func``,
  ``capture`` and ``mbist``; ``shift`` +362.6 ps setup slow, +5.2 ps hold
  fast; TNS 0 everywhere.
- clock-report (231 s): insertion 546.5 ps slow and 346.0 ps fast (limit
  595), skew 96.0 ps slow and 62.9 ps fast (limit 100); section 6.
- mbist-netlist (2,047 s): the 22 memories pass; whole TAP sequence 18,440
  clk cycles, start to done 9,040, in each of the four runs; memory 17 at
  address 201 (stuck at 0), memory 9 at 37 and memory 21 at 250 (stuck at
  1) named through ``MBIST_STATUS`` and ``MBIST_FAIL_ADDR``.
- mbist-power (592 s): each partition copy draws 45.53 mW in the MBIST run
  against 56.52 mW at workload (0.806); the block 243.30 mW against
  245.41 mW as the top counts (0.991), and 199.35 mW with the partitions at
  their MBIST power (0.812).
- ir-crossings-part (2,681 s): the figures of section 4, equal to release
  1.0's; crossings-check (5 s): the feed points of the four copies on
  top-route-13 equal the committed lists.
- scan-shift-top (1,138 s) and scan-shift-part (148 s): every chain shifts
  with each flop in its described place.
- phys-report: die aspect 1.600:1, partition 54.0 % utilization, SLVT
  shares above. chain-check: spread 0.05 % (partition) and 0.04 % (top),
  16 of 16 partition crossings and 2 of 2 clock changes with a lockup.
  reset-xsim passes.

6 Clock Balance
===============

On top-route-12 the regions of the top's register tree were balanced on
global routing with offsets measured on top-route-7, and the region means
were read as late arrivals (``arrival_max_rise``, derated) against the
partitions' latency from their views, which is written at nominal delay.
The top's registers therefore ended some 25 ps ahead of the partitions at
nominal delay, and the flat skew of 97.8 ps ran from the latest partition
sink (565.4 ps) to the earliest top sinks. Commit 08da23d reads both at the
same basis (``clock_pin_arrival`` in ``region_means.tcl``: midway between
early and late arrival at the slow corner), and the offsets of
``flow/muntjac_sic/clock_route_offsets.tcl`` were measured again on
top-route-12 on that basis with ``scripts/clock_correlation.sh``.

==================================  ======================  ======================
Figure (flat, nominal delays)       top-route-12            top-route-13
==================================  ======================  ======================
Insertion, slow / fast              565.4 / 354.5 ps        546.5 / 346.0 ps
Skew, slow / fast                   97.8 / 72.4 ps          96.0 / 62.9 ps
Pin to a partition's clk, slow      236.5 to 249.8 ps       215.0 to 230.7 ps
Top flops, slow min / mean / max    477.0 / 504.8 / 520.9   461.0 / 503.7 / 521.5
Partition sinks mean, slow          531.4 ps                511.9 ps
Flat setup slow / hold fast         +5.2 / +5.2 ps          +15.9 / +5.2 ps
Port skew of clk SS / TT / FF       14.8 / 25.0 / 37.0 ps   39.3 / 16.3 / 15.0 ps
Top setup / hold WNS (sign-off)     +3.4 / +5.5 ps          +3.7 / +6.6 ps
==================================  ======================  ======================

The rebuilt top is better on every clock figure but the port skew at SS,
which stays inside its 50 ps, and on flat setup, so release 1.1 keeps it.
It does not reach the aim of 85 ps at the slow corner. The 96.0 ps run from
a register of partition 3 (546.5 ps late) to one of the distributor (450.5
ps early); partitions 2 and 3 take their clock 15.7 ps after partitions 0
and 1, and each partition spreads its own sinks over 55.5 ps (260.3 to
315.8 ps). Balancing the four partition pins to one arrival would take
about 15 ps off; the partition's own spread is fixed in part-route-10. Both
are left open.

7 Release Runs, Hand-off and CI
===============================

release-part-3 (01:40 to 02:26, 3 threads, beside the top's routing)
  SIGNOFF PASS sic_part, 29 passed: the 27 checks of part-signoff-10 and
  ``lock`` and ``record`` (18 of 18 figures equal to the recorded ones).
  Not applicable: frozen, antenna, rebuilt, levels, faults.

release-top-2 (03:04 to 03:51, 8 threads)
  SIGNOFF PASS muntjac_sic, 31 passed: the 29 checks of top-signoff-13 and
  ``lock`` (2 of 2) and ``record`` (22 of 22 figures equal to the recorded
  ones). ``levels`` read release-part-3's report (PASS on the partition's
  GDS) and ``goals`` passed 6 of 6: latency 329 cycles under its limit,
  symbol period at its limit, MBIST 18,450 of 40,000 cycles, die area
  156,370 um2 at its limit and aspect ratio 1.600 within 1.592 to 1.608.
  Not applicable: frozen, antenna, faults.

Hand-off
  ``make handoff HANDOFF_RUN_muntjac_sic=top-route-13
  HANDOFF_RUN_sic_part=part-route-10`` in the clean run's checkout (03:16
  to 03:23) wrote 38 files into ``build/handoff``: both levels' GDS, LEF,
  netlist, SPEF, chain description, stub, latency files, Liberty at slow,
  typical and fast in modes ``func`` and ``shift``, and SDC of the four
  modes. The MANIFEST (``runs/2026-12-26-handoff-manifest.txt``) names
  each level's sign-off record as PASS on its GDS; its "local changes" are
  the ``runs/signoff.csv`` that ``make signoff`` had written. The mean
  register insertion of the top's views, from the flow's own extraction, is
  479.3 / 362.6 / 294.9 ps at slow / typical / fast (480.3 / 363.9 / 296.4
  for top-route-12).

CI
  ``.ci/run`` from a fresh clone of 28f6a45 with an empty HOME: CI PASS, 10
  steps in 638 s (the new step ``check-cases`` among them), beside the
  partition's flow. Again from a fresh clone of 555900e, which holds this
  record and the README of release 1.1: CI PASS, 10 steps in 637 s.

8 History Moved Out of the Scripts
==================================

These facts stood in the heads and comments of the flow scripts and the
top's SDC, where they told of earlier runs. The scripts keep what they do
and their hazards; the runs are kept here.

``flow/scripts/abstract.tcl`` (the input transition limit of the views)
  The arcs are scalars computed with the inputs driven ideally, and
  ``write_timing_model`` gave the pins no transition limit, so the level
  above could drive a pin with any slew and see no change in the arc. On
  top-route-9, 206 of the partitions' 1,356 input pins were driven at over
  320 ps (up to 718 ps), and the path into ``cw_data_q[57]`` of partition
  3 read +182.8 ps through the views and -38.7 ps flat, where the hold
  buffer behind the pin took 300 ps at a 619 ps slew.

``flow/scripts/cts_top.tcl`` (split of the TAP clock's leaves)
  A TAP clock leaf of 84.2 um span, whose driver stood at the end of its
  cluster with one register 64 um beyond the other end, reached 80.6 ps of
  clock-pin slew at that register at TT (top-route-10); the TAP leaves are
  split from ``CTS_SPLIT_SPAN_TAP`` um since.

``flow/scripts/dpl_reach.tcl`` (legalizer reach)
  With the legalizer's default reach (500 sites, 100 rows, about 27 um), 16
  long-wire buffers dropped over a partition were left unplaced (DPL-0036),
  since their nearest legal site lies in the south or north strip, up to
  137 um away.

``flow/scripts/eco_route.tcl`` (extraction and slew swaps)
  Run in the ECO's own process, ``extract_parasitics`` dropped the detailed
  router's patches from the database that fill then wrote: sign-off of that
  layout (top-route-7 before the hold swaps) read 21,703 minimum-area
  violations on M2, thousands of corner-spacing violations and 9 wires of
  the database missing from the GDS; the extraction has run in a process
  of its own since. On top-route-9 a few routed nets ended above the slew
  limit although repair had aimed 35 % under it on the global-route
  estimate: 357.1 ps at ``wire6382/A`` (a 96 x 124 um net) and 321.1 ps at
  ``place4617/Y``, against 320 ps; the ECO's extraction read the same
  figures as sign-off's. On top-route-9 the path into ``ld_bank`` of
  partition 0 read +45.2 ps in the ECO's timing through the views and
  -15.9 ps flat (61 ps apart at a 142 ps slew).

``flow/scripts/grt_post_top.tcl`` (region offsets and long nets)
  Routed, the top's register regions arrived 12 to 62 ps before the
  global-route estimate and the blocks 3 ps after it. On M7 at the default
  rule the extraction read 61 % of a long net's capacitance as coupling,
  and the far end's slew came out at 418 ps against the 320 ps limit while
  the estimate read it well inside. With double spacing on the nets
  spanning over 200 um from south to north (top-route-9), a net of 96 x 124
  um between the west column and the south strip still ended at 357 ps,
  where its driver's faster twin gained 10 ps; the span threshold
  ``LONG_NET_SPAN`` took 134 nets of top-route-9's global route, against 13.
  A rule of double width left 111 violations that the router did not clear.

``flow/scripts/grt_pre_top.tcl`` (layer adjustments)
  Adjustments above 0.25 on M2 and M3 left global routing with overflow and
  made it drop the clock nets' non-default rules. The stock 0.25 above M3
  left an overflow of 6 in one gcell at the north-west corner, where the
  sample inputs meet the north strip; 0.15 is used there. On M3 the far end
  of one long net between the partitions read 840 ps of slew.

``constraints/muntjac_sic.sdc`` (reset input delay)
  With the registers' mean arrival as the reference pin of the resets'
  input delay, the bound of ``rst_n`` began 488 ps after the pin in
  top-route-4; the delay has referred to the clock itself since.

9 Still Open
============

- The partition's drop with its feed at the top's crossings is over its
  0.4 % share in all four copies on VDD and in copies 0, 1 and 3 on VSS (worst VDD
  0.442 %, copy 1, at ``coef_sram``, whose first crossing lies 7.6 um in
  from the end of its pin). It is on ``signoff/pending`` as
  ``sic_part_crossings:ir``; the whole path stays within its 2.4 % (at
  most 2.171 %). The fix is a strap or pin change at the partition's edge,
  which would rebuild both levels, and is not made.
- The flat clock skew at the slow corner is 96.0 ps against the aim of
  85 ps (limit 100); section 6 gives where it lies.
- The top's port skew of ``clk`` at SS rose from 14.8 to 39.3 ps (limit
  50), since the distributor's input registers now take their clock before
  the mean; the neighbours' hold requirement of integration notes section
  5 counts from that mean and is unchanged.
- Four mutants survive at the top (all 20, all 26, control 101, control
  103) and one in the partition (control 101), above the bars. Mutant 26
  and the top's 101 are proved equivalent by
  ``scripts/credit_mutant_proof.sh`` and ``scripts/holdoff_mutant_proof.sh``,
  which sign-off does not read; the partition's 101 is read as equivalent
  without a proof; 20 and 103 are caught only by bound assertions, which
  sign-off's design check refuses (run record ``2026-12-25-mutants``).
  After this build, 103 was caught in sign-off, 20 by ``make check-bound``,
  and the partition's 101 proved (run record ``2026-12-26-mutants``).
- The worst setup path of the top in ``func`` (+3.7 ps at SS) runs from a
  partition's ``scan_out`` into the lockup latch of chain 8, as in release
  1.0 (chain 4 there).
- A checkout whose files were dated after a copied build resynthesized the
  partition although its stamps matched; the cause is not traced. The
  clean run does not depend on it.
