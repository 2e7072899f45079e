.. ===========================================================================
.. 2026-12-25-release-run.rst  Partition input slew and the clean make signoff
.. ===========================================================================

===================================================
Partition Input Slew and the Clean ``make signoff``
===================================================

1 Runs
======

The flat setup miss of top-route-9 was read path by path in ``sta`` on the
flat design (``scripts/flat_timing.tcl`` loaded with both netlists and
parasitics, then ``report_checks -format full_clock_expanded``) and, for the
same endpoints, in OpenROAD on the top's routed database through the
partition's views, with the route ECO's own extraction. The slew at every
input pin of the four partitions was listed in the same session. The ECO
of section 4 was tried on a copy of top-route-9's routed database before it
was committed, and flat timing was read on the result.

Both levels were then built and signed off by one ``make signoff`` from a
fresh clone of commit 8651c51 into an empty build folder (partition
part-route-8, top top-route-10, sign-off runs part-signoff-8 and
top-signoff-10).

2 Flat setup into the partitions
================================

Cause
  The partition's views give each input pin scalar setup and hold
  constraints, computed with the input driven ideally, and no transition
  limit. The top may therefore drive a partition pin with any slew, and its
  timing through the view does not change. Flat, the hold buffers behind
  the pin slow down with that slew. On the worst path of top-route-9:

  ===========================================  =============  =============
  Figure (``cw_data[185]`` into partition 3)   Through views  Flat
  ===========================================  =============  =============
  Arrival at the partition pin                 1,020.0 ps     1,020.0 ps
  Slew at the pin, at ``hold6819/A`` flat      618.8 ps       619.1 ps
  Hold buffer ``hold6819`` behind the pin      in the arc     300.7 ps
  Pin to register ``cw_data_q[57]``            in the arc     445.1 ps
  Slack, slow corner, ``func``                 +182.8 ps      -38.7 ps
  ===========================================  =============  =============

  The same path read with its partition arc alone implies 218 ps from the
  pin to the register at an ideal slew, against 445.1 ps flat. Of the
  1,356 data input pins of the four partitions, top-route-9 drove 206 at
  over 320 ps and 241 at 200 to 320 ps, the worst at 718.4 ps
  (``cw_data[48]`` of partition 3). They are the staging words and MBIST
  buses that the top broadcasts to two or four partitions with one buffer
  a bit; the top's own pins on those nets met the limit, so neither repair
  nor sign-off saw them.

  The second kind of miss is not slew: the path from ``u_dist/ld_bank[0]``
  into partition 0 read +45.2 ps through the views and -15.9 ps flat, 61
  ps apart at a pin slew of 142.4 ps. Flat timing derates the partition's
  internal clock (274 ps) and its input path (about 300 ps) by 5 %, which
  the scalar arcs do not, and the hold buffers behind the pin are slower at
  142 ps than at an ideal edge.

Fix
  ``flow/scripts/abstract.tcl`` gives every data input of the views the
  cells' own transition limit of 320 ps (``VIEW_INPUT_MAX_TRANSITION`` in
  ``flow/flow.mk``), so that the top's repair drives the partition pins
  within it and sign-off's electrical check measures them. Clock pins keep
  the limit of the clock tree.

3 Slew left by the long-wire rule
=================================

Cause
  The 96 x 124 um net that ends at ``wire6382/A`` (357.1 ps at SS in
  top-signoff-9) spans less than 200 um from south to north, so the
  long-wire rule did not take it. Its driver's faster twin (SLVT) brought
  it only to 347.6 ps on the same routed database: the wire, not the
  driver, sets the slew.

Fix
  The long-wire rule of ``flow/scripts/grt_post_top.tcl`` now takes every
  signal net whose pins span more than 200 um in x and y together: 134
  nets on top-route-9's global route, against 13 before.

4 Route ECO
===========

``flow/scripts/eco_route.tcl`` gained two passes ahead of and within its
setup swaps:

- Slew: the driver of each net whose slew exceeds 300 ps at one of its
  pins (``ECO_SLEW_TARGET``, 20 ps inside the limit) takes its faster
  twin, in up to three rounds.
- Paths into partitions: an endpoint on a partition pin is repaired to 70
  ps of slack (``ECO_PART_SETUP_MARGIN``) instead of 10 ps, the distance
  measured between views and flat on ``ld_bank``.

On a copy of top-route-9's routed database the ECO swapped 163 drivers for
slew and one cell for setup; 120 nets stayed over 300 ps, all of them wires
whose driver has no faster twin or whose wire sets the slew. Setup through
the views stayed +0.8 ps and hold +0.1 ps. Flat timing of that database
(mode ``func``) read setup -4.8 ps at the slow corner (was -38.7 ps), on
``cw_data[176]`` into partition 3, and hold +0.6 ps at the fast corner.
The ECO alone does not close flat setup; the transition limit of section 2
is what makes the top's repair see these nets.

5 The clean ``make signoff``
============================

Both levels were built in a fresh clone of the repository with an empty
build folder, on this machine at the pinned thread counts (partition 8, top
12). The run was started three times in that clone:

==========  =======  ================================================================
Start       Commit   What happened
==========  =======  ================================================================
04:43       8651c51  Partition from synthesis to GDS and views (50 min); its sign-off
                     and scan shift began, then the top's branch stopped: its bump-map
                     rule ran beside ``top-final`` and found no rule for the
                     floorplan copy, which an empty build does not have yet
05:38       670128e  Partition up to date; the top stopped after its first floorplan
                     step, because ORFS ran under the branch's ``-j 2`` and its rule
                     for ``2_floorplan.sdc`` reads ``2_1_floorplan.sdc`` unnamed
06:05       2e8aa65  Partition up to date; the top from synthesis to GDS (2 h 0 min,
                     detailed routing 1 h 40 min with 0 violations), then all eleven
                     steps; ended 08:44
==========  =======  ================================================================

The flow's scripts, configuration and constraints are the same at the three
commits; 670128e changed the Makefile's schedule and 2e8aa65 the ORFS call
in ``flow/flow.mk`` (``-j1``). The partition's netlist and DEF are identical
to part-route-7's, and its sign-off figures equal those in
``runs/signoff.csv``.

The top's flow on the new views:

- Global routing: repair on the estimate found 202 slew misses and inserted
  280 buffers on 183 nets; after the second repair no pin was over the
  limit on the estimate. 17 nets took the long-wire rule (134 would have on
  top-route-9's netlist, whose broadcast nets were not yet buffered).
- Route ECO: setup -12.7 ps on the extraction before it, +4.7 ps after 6
  threshold swaps; no net over 300 ps of slew, so no slew swap; hold +4.8
  ps, no hold swap.

The summary of ``make signoff`` (``scripts/signoff_summary.sh``):

::

  step                 result  seconds
  signoff-part         PASS       2398
  scan-shift-part      PASS        121
  signoff-top          FAIL       2129
  mbist-power          PASS        149
  flat-timing          PASS        235
  clock-report         PASS        147
  phys-report          PASS          3
  chain-check          PASS          0
  scan-shift-top       PASS        768
  mbist-netlist        PASS       1293
  reset-xsim           PASS         19
  signoff sic_part: PASS
  signoff muntjac_sic: FAIL

The top's sign-off (top-signoff-10) passed 27 checks and failed two:

- ``clocks``: clock-pin slew 80.6 ps at TT at
  ``u_tap/data[31]$_DFFE_PP_/CLK``, 7 of 7,506 pins over 60 ps, in every
  mode. The pin's leaf, ``clknet_4_5__leaf_tap_tck``, drives 12 registers
  over 84.2 um (under the 90 um from which ``cts_top.tcl`` splits a leaf);
  its driver stands at the east end of its cluster of 11 registers and
  ``data[31]`` 64 um west of the cluster.
- ``electrical``: every slew, capacitance and buffer item passed; the check
  failed because ``signoff/pending`` still listed the slew row of
  top-signoff-9, under which nothing failed any more. The row is removed
  and the clock-pin slew row added.

With the new pending list, ``signoff run signoff/muntjac_sic.toml --only
electrical,clocks --out build/signoff/recheck-top`` on the same build
(top-recheck-10) read ``electrical`` PASS (25 of 25) and ``clocks`` OPEN
(40 of 44, the four TT slew items under the pending row); a run with
``--only`` is no sign-off and ends PARTIAL.

The partition's release run (``signoff run signoff/sic_part.toml --release
--out build/signoff/release-sic_part``, 3 threads, on the same build) ended
SIGNOFF PASS with 28 checks passed, the record compared. The top's release
run was not made.

The following table compares the last two layouts of the top.

==================================  ======================  ======================
Figure                              top-route-9             top-route-10
==================================  ======================  ======================
Sign-off                            OPEN (electrical)       FAIL (clocks; and
                                                            electrical on a stale
                                                            pending row)
Placed cells                        28,418                  28,543
Setup WNS SS / TT / FF (func)       +0.8 / +120.7 /         +4.7 / +122.9 /
                                    +163.3 ps               +190.5 ps
Hold WNS SS / TT / FF (func)        +25.4 / +11.2 / +0.6    +21.9 / +13.4 / +6.4
Slew over 320 ps                    2 pins, 357.1 ps        none
Partition inputs over 320 ps        206 of 1,356            none (limit in the
                                                            views, checked)
Clock-pin slew, TT                  59.3 ps, 0 over         80.6 ps, 7 over
Port skew SS / TT / FF              24.3 / 21.7 / 24.8 ps   16.8 / 28.9 / 40.3 ps
Flat setup, slow                    -38.7 ps                +10.9 ps
Flat hold, fast                     +0.6 ps                 +5.2 ps
Flat skew, slow / fast              97.4 / 76.2 ps          94.5 / 71.9 ps
Flat insertion, slow / fast         534.5 / 337.0 ps        559.7 / 348.7 ps
IR drop VDD / VSS                   1.61 / 1.73 %           1.61 / 1.73 %
Power, workload / MBIST             245.41 / 243.22 mW      245.33 / 243.21 mW
SLVT share, top / block             2.6 / 0.8 %             1.4 / 0.7 %
Detailed routing, 12 threads        1 h 55 min              1 h 40 min
==================================  ======================  ======================

The MBIST run on the whole final netlist passed as before: 22 memories in
9,840 clk cycles from start to done, and the three stuck bits named with
their memories and addresses through ``MBIST_STATUS`` and
``MBIST_FAIL_ADDR``: memory 17 (partition 3, buffer 2) at address 201, stuck
at 0; memory 9 (partition 1, coefficient memory) at 37, stuck at 1; memory
21 (staging macro 1) at 250, stuck at 1.

6 The TAP clock's leaves (top-route-11)
=======================================

Fix
  ``flow/scripts/cts_top.tcl`` splits the TAP clock's leaves from 60 um of
  span (``CTS_SPLIT_SPAN_TAP``); the core clock's leaves keep 90 um, since a
  split moves their arrival and with it the regions' balance.

Run
  top-route-11 rebuilt the top from its tree step on a copy of the clean
  run's build (the same partition, synthesis and placement), at commit
  fdd31e3 (the same change as 776a4b7 on the main line), 12 threads. The
  tree step split 12 leaves, 9 of the TAP clock and the 3 core-clock leaves
  of top-route-10. Detailed routing took 1 h 55 min and ended with 0
  violations; the route ECO read setup +3.4 ps and hold +3.4 ps and made one
  swap. The sign-off steps were run one by one on that build, not as one
  ``make signoff`` from a clean checkout.

Results (``make`` steps on top-route-11)
  - The top's sign-off (top-signoff-11) ended SIGNOFF FAIL with 28 checks
    passed, ``clocks`` (44 of 44, the TT clock-pin slew included),
    ``electrical`` (25 of 25) and ``drc`` among them. It failed ``levels``
    alone: the copied build had no sign-off record of the partition
    (``build/signoff/sic_part`` was left out of the copy), so sign-off found
    no run that had judged the partition's GDS, and for the same reason its
    power figure (19.26 mW) leaves the partitions out. Its
    ``runs/signoff.csv`` was not kept.
  - flat-timing: setup +5.2 ps slow, hold +5.2 ps fast in ``func``,
    ``capture`` and ``mbist``; ``shift`` +368.3 / +7.7 ps.
  - clock-report: skew 97.8 ps slow and 72.4 ps fast, insertion 565.4 and
    354.5 ps; the slow skew is 2.2 ps inside its limit.
  - phys-report, chain-check, scan-shift-top (987 s), mbist-netlist (1,789
    s) and reset-xsim pass; 28,540 placed top cells, SLVT 1.4 % of the
    top's cells.

7 Still open
============

- top-route-11 is not the product of a clean ``make signoff``, its sign-off
  lacked the partition's record (``levels``), and the top has no release
  run. The pending row for the clock-pin slew describes top-route-10 and
  goes once a clean run at the current commit passes ``clocks``.
- The slow flat skew of top-route-11 is 97.8 ps against 100 ps.
- The clean run has no top release run and no release 1.0.
- The clock skew passes at 94.5 ps, above the aim of 85 ps.
- A checkout whose files were dated after a copied build resynthesized the
  partition although its stamps matched; with the files dated back before
  the build it did not. The cause is not traced.

The first and third items were closed by the clean run of release 1.0
(record ``2026-12-25-release-1.0``), which passed ``clocks`` with the
pending row removed and made both release runs. Its slow flat skew is
97.8 ps, as in top-route-11, so the skew items stay open.
