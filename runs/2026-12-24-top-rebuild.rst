.. ===========================================================================
.. 2026-12-24-top-rebuild.rst  Both levels rebuilt, top without channel cells
.. ===========================================================================

==============================================
Both Levels Rebuilt, Top Without Channel Cells
==============================================

1 Runs
======

Both levels were built again from an empty build folder, the partition with
the flow of commit bdb25b9 (part-route-6) and the top with the changes
below (top-route-4). Trials of the top ran in a copy of the tree on views
of the placed partition and of the partition after its tree, with 3 to 6
threads, up to global routing (top-dev-a to top-dev-d). The partition ran at
8 threads and the top at 12.

2 Partition (part-route-6, part-signoff-5)
==========================================

The partition's inputs are those of pass 4, and at 8 threads the flow
repeats it: 60,091 cells, views with a mean insertion of 284.6 ps slow and
180.8 ps fast, and the same sign-off figures. The whole build took 47
minutes, detailed routing 28 of them.

Sign-off (``signoff run signoff/sic_part.toml -j 3 --record``, 42 minutes)
ended OPEN, 24 checks passed, open: ir (0.404 %), slack (hold -0.1 ps at FF,
one scan path) and electrical (the tie net of 64 loads), as in
part-signoff-4b. ``scan-shift-part`` passed (113 s) and ``reset-xsim``
passed (23 s).

ORFS merged the partition's GDS again at every call of its final target (a
phony prerequisite of the merge step), each time with a new date stamp
inside, so the partition's sign-off no longer matched the GDS that the top
read. The final targets now call ORFS only when the routed database is newer
than the GDS.

3 What the trials showed
========================

===========  ==========================================  ==================================================
Trial        Change                                      Result
===========  ==========================================  ==================================================
top-dev-a    views of the placed partition               clock pin of each block at 1,729 ps (no tree in the
                                                         view): not used for timing
top-dev-b    views of the partition after its tree;      root of the register tree in the channel between
             scan stitch, repair after global routing,   partitions 1 and 2, two of its branches across
             M2/M3 adjustments of 0.60/0.45              partition 1 (884 ps slew at their inputs); a
                                                         distributor gate in channel 0 driving the west edge
                                                         (1,074 ps); global routing 0 overflow; repair after
                                                         global routing 5 minutes
top-dev-c    placement blockage over the channels        16 long-wire buffers not legalized (DPL-0036); with
                                                         a reach of 160 um, 6,096 end caps outside rows
                                                         (DPL-0033)
top-dev-d    rows removed from the channels              placement passes; global routing overflow 195 with
                                                         the M2/M3 adjustments
top-dev-e    routed partition's views, no leaf trim      12,514 hold buffers after the tree, against 13,046
                                                         with the trim: the trim is not their cause
===========  ==========================================  ==================================================

The partitions take M1 to M6 and the top's M7 runs north-south only, so a
wire between cells in different channels runs down to the south strip and
back, while placement, the tree builder and repair count the straight
distance. This is where the routed slews of top-route-3 came from (1,078 ps
at ``u_dist/_2825_``, the same pin in top-dev-b).

4 Top (top-route-4)
===================

Changes against top-route-3, all in the top's flow:

- no rows, and so no cells, in the channels between the partitions;
- the legalizer reaches 160 um, so that buffers that repair drops over a
  partition land in a strip;
- a stitcher of the top's own: the core clock's run ends each chain, no run
  ends on a synchronizer's first stage, and each ``scan_in`` port drives a
  buffer;
- slew, capacitance and setup repaired on global-route parasitics;
- the M8 and M9 mesh and the shift-mode constraints of commit c34df6d;
- global routing at the stock adjustment on M2 and M3 and 0.15 above.

Global routing with 0.60 and 0.45 on M2 and M3 dropped the clock nets'
non-default rules one by one without converging, and with the stock 0.25
everywhere it stopped with an overflow of 6 in one gcell at the north-west
corner (GRT-0116). With 0.15 above M3 it ended with no overflow.

Flow figures of top-route-4 (the flow's own logs):

====================================  =====================================
Step                                  Result
====================================  =====================================
Scan stitch                           16 chains, 18 lockup latches (16 at
                                      the partitions, 2 at the ring
                                      domain), every chain ending in the
                                      core clock's run
Tree                                  block pins 198.1 to 198.9 ps; 1,070
                                      trim buffers; register mean 497.9 ps
                                      against the blocks' 509.1 ps
Repair after the tree                 534 setup and 6,668 hold endpoints,
                                      13,046 hold buffers (7,598 in
                                      top-route-3)
Global routing and its repair         no overflow; on its parasitics setup
                                      -255.1 to -119.8 ps, hold -7.1 to
                                      -53.8 ps (the setup repair removed
                                      395 buffers); 10.5 minutes
Detailed routing                      violations 15,220 / 2,432 / 1,724 /
                                      60 after passes 0 to 3, 0 at the end;
                                      1 h 57 min at 12 threads (3 h 44 min
                                      at 8 in top-route-3), peak 20.5 GB
Cells                                 36,338
====================================  =====================================

The placement picture of the flow's final report (``final_placement``,
resized with ImageMagick: ``convert final_placement.webp.png -resize 700x``,
and ``convert final_congestion.webp.png -resize 500x -colors 64`` for the
congestion picture) shows every top cell in the south strip, the north strip and the
west column, and the channels empty; its congestion picture shows the
south strip east of the middle and the north strip as the busiest parts.

.. image:: img/muntjac_sic_route4_placement.png
   :width: 600

.. image:: img/muntjac_sic_route4_congestion.png
   :width: 500

5 Sign-off and project checks (top-signoff-4)
=============================================

``signoff run signoff/muntjac_sic.toml -j 10 --record`` (signoff 1.6d) ran
on top-route-4 with the project checks beside it.

It ended FAIL after 33 minutes (drc the longest at 33): 23 checks passed;
failed: crossings, ir, electrical, constrained; open: slack, clocks, levels.
drc, lvs, routing, gatesim (24 of 24), rtl (6 of 6), equiv (6 of 6),
mutants (27 of 30, and 16 of 20 control), coverage (98.7 % lines, 98.5 %
branches), bench, power (245.9 mW) and the chain-related structure checks
passed.

============  ==============================================================
Check         Result
============  ==============================================================
crossings     the entry for the chains that ended in the ring domain now
              matches nothing (every chain ends in the core clock's run),
              and the pending row of the synchronizer beside a chain
              boundary has nothing under it: both were stale, and are
              removed
ir            VDD 1.61 %, VSS 1.73 % against 2 %: passes; only the stale
              pending row failed, and is removed
electrical    the port buffers pass (stale row removed); slew 92 pins at
              SS, 21 at TT and 22 at FF, worst 840 ps at ``wire6455/A``
constrained   shift mode: the false path to the scan flops' D pins also
              takes the bound off the crossings into the synchronizers and
              the ring's configuration word (new, listed)
slack         setup -84.6 ps at SS in func and mbist (293 endpoints, TNS
              -5,682 ps), -108.8 ps in capture (319, -7,623 ps), -23.9 ps in
              shift (5); TT and FF setup met (+68.6, +103.8 ps); hold -14.1
              ps at SS (5 endpoints), -3.9 ps at TT (6), -12.0 ps at FF (60,
              TNS -251.7 ps), the same in every mode; output setup and hold
              met at every corner (+7.5 ps output hold at FF)
clocks        port skew 135.9, 150.0 and 157.0 ps at SS, TT and FF against
              50 ps; clock slew passes
levels        open while the partition's sign-off is OPEN
============  ==============================================================

With the pending list and the crossing entries brought up to date, the
groups concerned were run again on the same layout (``signoff run
signoff/muntjac_sic.toml --only
crossings,ir,electrical,constrained,slack,clocks,levels -j 12 --out
build/signoff/top-recheck``): crossings (12 of 12) and ir pass, and
electrical, slack, constrained, clocks and levels are open, each under its
pending row. That run is PARTIAL by its nature; the recorded verdict stays
that of the full run above. With the stale rows gone, a full run would end
OPEN only if constrained were mended, so the top is not signed off.

``mbist-power`` (``scripts/mbist_power.sh``) passes: MBIST 243.38 mW
against the workload's 245.92 mW (0.990).

Against top-route-3:

==========================  ==================  ==================
Figure                      top-route-3         top-route-4
==========================  ==================  ==================
Setup WNS func, SS          -235.5 ps           -84.6 ps
Setup WNS func, TT / FF     -100.2 / -20.1 ps   +68.6 / +103.8 ps
Hold WNS func, SS/TT/FF     +4.4/-62.0/-96.2    -14.1/-3.9/-12.0 ps
Hold endpoints at FF        480                 60
Shift hold WNS, SS          -447.6 ps           -14.1 ps
Output hold at scan_out     -257.5 ps           met
Slew misses at SS           125, worst 1,078    92, worst 840 ps
Port skew                   110.5 to 130.9 ps   135.9 to 157.0 ps
IR drop VDD / VSS           3.64 / 7.63 %       1.61 / 1.73 %
Flat setup, func slow       -217.7 ps           -93.5 ps
Flat hold, func fast        -96.2 ps            -13.9 ps
Flat hold, shift            -447.6 ps (slow)    -12.0 ps (fast)
Insertion, slow             634.0 ps            613.7 ps
Skew, slow / fast           449.3 / 348.3 ps    416.4 / 344.9 ps
==========================  ==================  ==================

The project checks: ``flat-timing`` fails (setup -93.5 ps func slow, -147.3
ps capture slow; hold -14.1, -13.9 and -12.0 ps), ``clock-report`` fails
(insertion 613.7 ps slow at ``u_staging/g_macro[1]``, skew 416.4 ps slow
and 344.9 ps fast, from the lockup latches on the trunk leaves at 197.3 ps),
``phys-report`` fails on the partition's 54.1 % as before (top 77.9 % with
macros, 14.0 % without, die 1.600:1, SLVT 1.9 % of the top's cells by count
and 1.3 % by area, 0.7 % of the whole block), ``chain-check`` passes (16
chains of 2,576 to 2,577 flops, 16 of 16 partition crossings and 2 of 2
clock changes with a lockup, no chain ends on a first stage) and
``scan-shift-top`` passes (16 chains, 749 s).

6 Open
======

What stays open stands in ``signoff/pending``: the slews of the long-wire
buffers legalized into the strips, setup at SS (-84.6 ps, chiefly
``u_merge``) and hold within 15 ps, port skew (the register tree's spread
of 203 to 614 ps), the shift-mode bound on the crossings, and the clock
report's insertion and skew. The next flow changes follow from them: the
setup repair after global routing without buffer removal, so that it keeps
the hold buffers; repair after each legalization of long-wire buffers, or
buffers placed on the strips' own path; a register tree built from a root
in the south strip and balanced at both corners; and the shift mode's false
path kept off the crossing endpoints.

The top's stitcher (``flow/scripts/scan_stitch_top.tcl``) repeats most of
the partition's (``flow/scripts/scan_stitch.tcl``), so that the hardened
partition's inputs stay unchanged; the two are to share one set of
procedures when the partition is next rebuilt.
