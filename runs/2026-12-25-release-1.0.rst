.. ===========================================================================
.. 2026-12-25-release-1.0.rst  The clean make signoff of release 1.0
.. ===========================================================================

==========================================
The Clean ``make signoff`` of Release 1.0
==========================================

1 Runs
======

One ``make signoff`` in a fresh clone of commit ddfab12, with an empty build
folder, on this machine at the pinned thread counts (partition 8, top 12,
sign-off 3 for the partition and 8 for the top). It started at 11:50 and
ended at 15:28 (3 h 38 min). Run names:

==============  ==============================================================
Run             What it is
==============  ==============================================================
part-route-9    ``sic_part`` from synthesis to GDS and its views
top-route-12    ``muntjac_sic`` from synthesis to GDS on part-route-9's views
part-signoff-9  ``signoff run signoff/sic_part.toml --record`` (step
                ``signoff-part``)
top-signoff-12  ``signoff run signoff/muntjac_sic.toml --record`` (step
                ``signoff-top``)
release-part-2  ``signoff run signoff/sic_part.toml --release --out
                build/signoff/release-sic_part`` on part-route-9, 3 threads
release-top-1   ``signoff run signoff/muntjac_sic.toml --release --out
                build/signoff/release-muntjac_sic`` on top-route-12, 8 threads
==============  ==============================================================

The two release runs were made from the working checkout at the same commit,
with its build folder pointing at the clean run's build, so that sign-off
compared the locked limits (``lock`` PASS); in the clean clone sign-off
found no locked limits to compare, and ``lock`` is not applicable there.
``runs/signoff.csv`` was copied from the clean run's record before the
top's release run, which compares the figures with it. release-part-2 ran
while the top was being routed, so top-signoff-12's ``levels`` check read
its report (PASS on the partition's GDS).

2 What changed since the previous clean run
===========================================

Commits 776a4b7 and ddfab12 came after top-route-10:

- The TAP clock's leaves are split from 60 um of span (``cts_top.tcl``,
  ``CTS_SPLIT_SPAN_TAP``); the core clock's leaves keep 90 um. This was
  tried as top-route-11 on a copy of the clean build (run record
  ``2026-12-25-release-run``, section 6).
- One scan stitcher serves both levels: ``scan_stitch_top.tcl`` sets
  ``stitch_top`` and sources ``scan_stitch.tcl``, then removes the port
  buffers left without loads. The two files had held 160 equal lines.
- One cell-model build serves the two netlist benches
  (``scripts/cell_models.sh``, sourced by ``scan_shift.sh`` and
  ``mbist_netlist.sh``).
- The pending row for the clock-pin slew is removed; ``signoff/pending`` is
  empty.

The merged stitcher gives the same chains as the two files did: the chain
descriptions of both levels are byte-identical to those of the previous
clean run (part-route-8, top-route-10), and part-route-9's final netlist is
byte-identical to part-route-8's. top-route-12's final netlist is
byte-identical to top-route-11's. Before the run, ``scan_shift.sh`` with the
shared cell models passed on part-route-8's netlist and its broken copy
failed on chain 1 as intended; ``mbist_netlist.sh`` passed its four runs on
top-route-10 (9,840 cycles, the three stuck bits named).

3 Summary
=========

``scripts/signoff_summary.sh`` at the end of ``make signoff``:

::

  step                 result  seconds
  signoff-part         PASS       2298
  scan-shift-part      PASS        126
  signoff-top          PASS       2498
  mbist-power          PASS        190
  flat-timing          PASS        304
  clock-report         PASS        187
  phys-report          PASS          4
  chain-check          PASS          0
  scan-shift-top       PASS        961
  mbist-netlist        PASS       1680
  reset-xsim           PASS         23
  signoff sic_part: PASS
  signoff muntjac_sic: PASS
  0 of 11 steps failed

Sign-off verdicts:

==============  ===================================================================
Run             Verdict
==============  ===================================================================
part-signoff-9  SIGNOFF PASS sic_part: 27 passed; not applicable: lock, frozen,
                antenna, rebuilt, levels, faults, record
top-signoff-12  SIGNOFF PASS muntjac_sic: 29 passed; not applicable: lock, frozen,
                antenna, faults, record
release-part-2  SIGNOFF PASS sic_part: 29 passed (lock and record compared);
                not applicable: frozen, antenna, rebuilt, levels, faults
release-top-1   SIGNOFF PASS muntjac_sic: 31 passed (lock, record and levels
                compared); not applicable: frozen, antenna, faults
==============  ===================================================================

4 sic_part (part-route-9, part-signoff-9)
=========================================

Built in 44 min (synthesis from 11:50, GDS at 12:34; detailed routing 27 min
at 8 threads). Its netlist is byte-identical to part-route-8's, and so are its
sign-off figures.

==============================  ==============================================
Figure                          part-signoff-9
==============================  ==============================================
Setup WNS SS / TT / FF          +19.1 / +255.7 / +316.4 ps in ``func``,
                                ``capture``, ``mbist``; +3.84 ns SS in
                                ``shift``; TNS 0
Hold WNS SS / TT / FF           +20.2 / +13.2 / +5.1 ps in every mode; TNS 0
Port skew SS / TT / FF          16.2 / 12.4 / 12.0 ps
Clock-pin slew, TT              32.5 ps, 0 of 8,481 pins over 60 ps
IR drop VDD / VSS               0.395 % / 0.364 % (limit 0.4 %)
Power, workload                 56.52 mW
Die                             103.356 x 274.320 um, 54.0 % routed
                                (``phys-report``)
Placed cells                    57,593; SLVT 0.6 % by count
Scan chains                     4 of 2,120 to 2,121 flops
==============================  ==============================================

5 muntjac_sic (top-route-12, top-signoff-12)
============================================

Synthesis began at 12:36, once the partition's views were written; the GDS
was written at 14:43. Detailed routing took 1 h 46 min at 12 threads and
ended with 0 violations. The tree step split 12 leaves (9 of the TAP
clock). The route ECO read setup +3.4 ps and hold +3.4 ps on its own
extraction and made one threshold swap (``u_merge/_15243_`` to LVT).

==============================  ==============================================
Figure                          top-signoff-12
==============================  ==============================================
Setup WNS SS / TT / FF          +3.4 / +121.6 / +189.5 ps in ``func``,
                                ``capture``, ``mbist``; +21.8 ps SS in
                                ``shift``; TNS 0
Worst setup path                ``g_part[1].u_part/scan_out[0]`` to
                                ``scan_lockup_4_0/D``
Hold WNS SS / TT / FF           +21.4 / +13.9 / +5.5 ps in ``func``,
                                ``capture``, ``mbist``; +6.8 ps FF in
                                ``shift``; TNS 0
Port skew SS / TT / FF (clk)    14.8 / 25.0 / 37.0 ps (limit 50)
Clock-pin slew, TT              46.1 ps at ``u_reset_sync/stage2``, 0 of
                                7,506 pins over 60 ps (was 80.6 ps at 7 pins
                                in top-signoff-10)
Slew, worst                     287.8 ps at SS at ``g_part[3].u_part/cw_data
                                [44]`` (limit 320), 0 pins over
IR drop VDD / VSS               1.606 % / 1.729 % (limit 2.0 %)
Power, workload / MBIST         245.34 / 243.22 mW (0.991, ``mbist-power``)
Die                             500.192 x 312.620 um (1.600:1)
Placed cells                    28,540; SLVT 1.4 % of the top, 0.7 % of the
                                block by count
Scan chains                     16 of 2,576 to 2,577 flops
DRC                             0 violations
==============================  ==============================================

Project steps on top-route-12:

- flat-timing (304 s): setup +5.2 ps slow, hold +5.2 ps fast in ``func``,
  ``capture`` and ``mbist``; ``shift`` +368.3 ps setup slow, +7.7 ps hold
  fast; TNS 0 everywhere.
- clock-report: insertion 565.4 ps slow and 354.5 ps fast from ``clk`` to
  every flop and macro (limit 595), skew 97.8 ps slow and 72.4 ps fast
  (limit 100).
- mbist-netlist (1,680 s): the 22 memories pass in 9,840 clk cycles from
  start to done, driven from the TAP pins on the whole final netlist; the
  stuck bits are named through ``MBIST_STATUS`` and ``MBIST_FAIL_ADDR``:
  memory 17 (partition 3, buffer 2) at address 201, stuck at 0; memory 9
  (partition 1, coefficient memory) at 37, stuck at 1; memory 21 (staging
  macro 1) at 250, stuck at 1.
- scan-shift-top (961 s) and scan-shift-part (126 s): every chain shifts
  with each flop in its described place.
- phys-report: die aspect 1.600:1, partition 54.0 % utilization, SLVT
  shares above. chain-check: spread 0.05 % (partition) and 0.04 % (top).
  reset-xsim passes.

6 Against the previous clean run
================================

==================================  ======================  ======================
Figure                              top-route-10            top-route-12
==================================  ======================  ======================
Sign-off                            FAIL (clocks)           PASS
Placed cells                        28,543                  28,540
Setup WNS SS / TT / FF (func)       +4.7 / +122.9 /         +3.4 / +121.6 /
                                    +190.5 ps               +189.5 ps
Hold WNS SS / TT / FF (func)        +21.9 / +13.4 / +6.4    +21.4 / +13.9 / +5.5
Clock-pin slew, TT                  80.6 ps, 7 over         46.1 ps, 0 over
Port skew SS / TT / FF              16.8 / 28.9 / 40.3 ps   14.8 / 25.0 / 37.0 ps
Flat setup, slow                    +10.9 ps                +5.2 ps
Flat hold, fast                     +5.2 ps                 +5.2 ps
Flat skew, slow / fast              94.5 / 71.9 ps          97.8 / 72.4 ps
Flat insertion, slow / fast         559.7 / 348.7 ps        565.4 / 354.5 ps
IR drop VDD / VSS                   1.61 / 1.73 %           1.61 / 1.73 %
Power, workload / MBIST             245.33 / 243.21 mW      245.34 / 243.22 mW
Detailed routing, 12 threads        1 h 40 min              1 h 46 min
==================================  ======================  ======================

7 Release runs
==============

Both release runs read the clean run's build from the working checkout at
the same commit (section 1).

release-part-2 (13:19 to 13:58, 3 threads)
  SIGNOFF PASS sic_part, 29 passed: the 27 checks of part-signoff-9 and
  ``lock`` (2 of 2 locked files unchanged) and ``record`` (18 of 18 figures
  within their tolerance of the recorded ones). Not applicable: frozen,
  antenna, rebuilt, levels, faults.

release-top-1 (15:25 to 16:05, 8 threads, beside the last steps and the hand-off)
  SIGNOFF PASS muntjac_sic, 31 passed: the 29 checks of top-signoff-12 and
  ``lock`` (2 of 2) and ``record`` (22 of 22 figures equal to the recorded
  ones). ``levels`` read release-part-2's report (PASS on the partition's
  GDS) and ``goals`` passed 6 of 6: latency 329 cycles under its limit,
  symbol period at its limit, MBIST 18,450 of 40,000 cycles, die area
  156,370 um2 at its limit of 156,371 and aspect ratio 1.600 within 1.592
  to 1.608. Not applicable: frozen, antenna, faults.

Hand-off
  ``make handoff HANDOFF_RUN_muntjac_sic=top-route-12
  HANDOFF_RUN_sic_part=part-route-9`` in the clean run's checkout (15:29 to
  15:33) wrote 32 files into ``build/handoff``; the MANIFEST
  (``runs/2026-12-25-handoff-manifest.txt``) names each level's sign-off
  record as PASS on its GDS. The mean register insertion of the top's
  views, from the flow's own extraction, is 480.3 / 363.9 / 296.4 ps at
  slow / typical / fast.

CI
  ``.ci/run`` from a fresh clone of fe7c77d with an empty HOME: CI PASS, 9
  steps in 812 s, beside release-top-1.

8 Still open
============

- The flat clock skew at the slow corner is 97.8 ps, 2.2 ps inside its
  limit of 100 ps and above the aim of 85 ps. The TAP leaf split moved it
  from 94.5 ps; the regions are still balanced on global routing with
  offsets measured on top-route-7's extraction.
- The worst setup path of the top in ``func`` (+3.4 ps at SS) runs from a
  partition's ``scan_out`` into the lockup latch of chain 4; it is timed in
  every mode, as the chain's wire is a real path.
- Seven mutants survive at the top in top-signoff-12 (the bars pass at 90 %
  of all and 80 % of control mutants; the partition's survivor is one of
  20 control mutants, an inverted ``start`` in ``sic_update``). None has a
  better test yet:

  - all 20: the clock of a merge clock gate (``u_merge.g_part[3].g_pair[10]``)
    inverted; in a zero-delay simulation it writes the same data half a
    cycle early (run record ``2026-12-23-bench``, section 3).
  - all 21: ``u_tap.fails_valid[5]`` stuck at 1, so the fail address of
    memory 5 is read without its flag; it differs only while DONE is clear,
    where the interface leaves the register undefined (same record).
  - all 26: the pass control's credit reset in partition 0 stuck off; the
    ``flushed`` flag restores the count one edge later (same record).
  - control 99: ``u_seq.queue_bank[0]`` stuck at 1 in the start-bank logic.
  - control 101: bit 1 of the distributor's hold-off decrement inverted.
  - control 102: ``u_merge.symbol_full`` stuck at 0.
  - control 103: ``port_base[0]`` of partition 1's pass control stuck at 0
    in the loader's read enable.

  Control mutants 99 to 103 were not read further in this run; whether the
  bench misses them or they have no effect at the pins is open.
- A checkout whose files were dated after a copied build resynthesized the
  partition although its stamps matched; the cause is not traced. The
  clean run does not depend on it.
