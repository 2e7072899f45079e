.. ===========================================================================
.. 2026-12-24-closure.rst  Partition pass 5, top balance on global routing, route ECO
.. ===========================================================================

==============================================================
Partition Pass 5, Top Balance on Global Routing, Route ECO
==============================================================

1 Runs
======

The partition was rebuilt from its floorplan (part-route-7, ``make
part-views``, 8 threads) and signed off (part-signoff-6). The top was
tried in a copy of the tree on the placed top of top-route-5's inputs
(top-dev-o to top-dev-r, 4 threads), then rebuilt from synthesis on the
new partition views (top-route-6, stopped at the start of detailed
routing) and from its tree step (top-route-7, 12 threads). The setup ECO
was tried on a copy of top-route-5's routed database (eco-1 to eco-4, 3
threads). Figures come from the flow's logs, sign-off's reports and the
project's scripts, each named where it is given.

2 Partition (part-route-7, part-signoff-6)
==========================================

Causes read from part-route-6
  The slew miss (64 loads on one TIELO cell): the floorplan's tie repair
  gives each load a tie cell, but global placement's buffer removal
  (timing-driven) joined the loads behind removed buffers again, up to 100
  loads a tie net. The hold miss and the utilization: 8,144 hold buffers
  after the tree (4,645 endpoints, mostly scan shift paths into SI pins
  and SRAM inputs), all BUFx2, since the flow's dont-use list bars every
  ``*xp*`` cell and with it the delay cells HB1xp67 to HB4xp67. The IR
  hot spot at (20.5, 273.0 um) was a dense block of those hold buffers
  beside the bank 0 SRAM's pins.

Trials on part-route-6's database before the tree's repair
  ``repair_timing -hold`` at a 12 ps margin with BUFx2 alone needed over
  11,000 buffers and stopped at its allowance (RSZ-0060); with the delay
  cells freed, 5,695 buffers sufficed (5,009 HB4xp67), 581 um2 in all.

Changes
  ``flow/scripts/tie_fanout.tcl`` splits tie nets of more than 8 loads
  after global placement into groups of at most 8 neighbouring loads, each
  with a tie cell of its own (part-route-7: 34 nets by 186 new tie cells,
  largest fanout 100 before and 8 after). ``flow/scripts/cts_post.tcl``
  repairs setup, then frees the HB delay cells (LVT and RVT) for the hold
  repair alone and bars them again. The hold margin went from 12 to 14 ps.

=================================  ==========================================
Figure                             part-route-7 / part-signoff-6
=================================  ==========================================
Hold buffers after the tree        3,149 (8,144 in part-route-6)
Global routing                     setup +12.8 ps within the 10 ps margin,
                                   104 hold buffers, 4 slew buffers
Detailed routing                   0 violations, 28 min 37 s at 8 threads
Cells (sign-off, placed)           57,593 (60,091 in part-route-4)
Utilization (phys-report)          54.0 % (cells, taps and macros over the
                                   core), limit 54 %
Setup WNS, SS / TT / FF            +19.1 / +255.7 / +316.4 ps in func,
                                   capture and mbist; +3.84 ns in shift
Hold WNS, SS / TT / FF             +20.2 / +13.2 / +5.1 ps in every mode
Slew, capacitance                  0 pins over; worst slew 283.0 ps at SS
IR drop                            VDD 0.395 %, VSS 0.364 % (limit 0.4 %)
Clock                              mean insertion 318.6 ps SS, skew 56.2 ps,
                                   port skew 16.2 ps, clock-pin slew 32.5 ps
Power, workload at TT              56.52 mW
Views (mean insertion)             285.9 / 219.8 / 181.7 ps slow, typical,
                                   fast
=================================  ==========================================

``make step-signoff-part JOBS=6`` (signoff 1.6d) first ended FAIL with
every measured item passing: the rows for hold, slew and IR in
``signoff/pending`` no longer had a miss under them. With the rows removed
it ended **SIGNOFF PASS sic_part** (27 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults, record) in 23 min 28 s.
``scan-shift-part`` passes on the routed netlist (141 s); ``phys-report``
passes (54.0 %, SLVT 0.6 % of the partition's cells by count).

.. image:: img/sic_part_routed.png
   :width: 220

3 Top trials (top-dev-o to top-dev-r)
=====================================

Causes read from top-route-5
  The worst port skew and the flat skew's early end (``u_dist/in_data[30]``
  at 319.4 ps against about 450 ps): with the whole west column as one
  region, whose sinks lie in two clusters 180 um apart (y = 20 to 100 and
  280 to 298 um), the tree builder cloned the region's root for the upper
  cluster (``clone_1_clkregion_W``, a BUFx12 with 126 register loads and no
  tree of its own, fed from the west feeder), and those registers arrived
  347 to 392 ps at the slow corner on the flow's estimate. The clock-pin
  slew: the north strip as one region gave leaves of up to 207 um in the
  14 um tall strip.

Changes
  The north strip in four quarters (N0 to N3), the west column's upper half
  joined to the north-west quarter, behind a hub above the clock pin and a
  buffer for each half of the strip (``flow/scripts/cts_regions.tcl``); the
  regions balanced again on global-route parasitics
  (``flow/scripts/grt_post_top.tcl``); setup margin on global routing 10 to
  30 ps, slew margin 20 to 35 %.

==========  ===============================================  ======================================================
Trial       Change                                           Result
==========  ===============================================  ======================================================
top-dev-o   north strip in quarters; HB delay cells for      widest north leaf 128 um (207 um before), no cloned
            hold after the tree; regions balanced on         root; 39 region delay buffers to 534.9 ps (N0), 52
            global-route parasitics, a first gain guess of   trim buffers; 5,084 hold buffers (7,175 in top-dev-h);
            20 ps a buffer                                   on global-route parasitics S0 to S3 540.4 to 563.5,
                                                             N0 to N3 491.0 to 500.8, W 545.1 ps; N3 overshot to
                                                             590.1 ps after 4 buffers; stopped in repair_design on
                                                             EST-0104 (inconsistent parasitics state)
top-dev-p   buffer counts before the incremental routing,    regions 558.8 to 573.8 ps after 15 buffers; stopped
            25 ps a buffer                                   again on EST-0104: buffers made directly in the
                                                             database after the first estimate left their nets
                                                             marked invalid for the resizer
top-dev-q   buffers through the resizer (``insert_buffer``)  stopped: the resizer adds a number to the names given
top-dev-r   new buffer found from the command's result       regions 558.8 to 573.8 ps (15 buffers); setup met
                                                             within the 30 ps margin (12 endpoints inside it), hold
                                                             +10.0 ps after 59 hold buffers, 1 slew pin at 320.4
                                                             ps; global routing step 9 min 24 s at 4 threads
==========  ===============================================  ======================================================

4 Route ECO trials (eco-1 to eco-4)
===================================

On a copy of top-route-5's routed database with the views of part-route-7,
through the flow's ``run`` target and then its fill step, 3 threads. The
extraction (OpenRCX, the platform's rules) read setup -11.3 ps (TNS -32.7
ps) and hold +1.7 ps in the flow's mode merged, the slack that sign-off had
reported for that layout (top-signoff-5).

=======  ===================================================  ==========================================
Trial    Change                                               Result
=======  ===================================================  ==========================================
eco-1    ``repair_timing -setup -sequence vt_swap`` on the    segmentation fault after "Found 10
         extracted layout                                     endpoints with setup violations"
eco-2    swaps chosen by the project's script: on the worst   5 swaps, setup +0.2 ps, hold +1.7 ps; the
         path to each endpoint within the margin, the stage   margin had been read in seconds, so only
         of the largest delay that has a faster threshold     the failing paths were taken
         twin
eco-3    in the fill step (``PRE_FILLCELL_TCL``), margin 30   73 swaps in 3 rounds, setup +0.4 ps, hold
         ps                                                   +1.7 ps; the last 14 endpoints within the
                                                              margin had no faster twin left
eco-4    margin 10 ps                                         15 swaps in 1 round, setup +0.4 ps, hold
                                                              +1.7 ps, 28 s
=======  ===================================================  ==========================================

The swaps (RVT to LVT, LVT to SLVT) keep the cell's outline and pins, so
the routing stays legal and no detailed routing follows. The ECO is the
flow's step before fill since (``flow/scripts/eco_route.tcl``, settings
and stamp in ``flow/flow.mk``). An earlier ECO with hold buffers and
detailed routing again (run record of the top's register tree by region,
section 3) stays out of the flow.

5 Top on partition pass 5 (top-route-6, stopped)
================================================

Rebuilt from synthesis on part-route-7's views, 12 threads. The tree step
balanced every region to the latest on the placement estimate, which was
the north-west quarter (N0, 554.6 ps): 44 region delay buffers, 45 trim
buffers, the blocks behind 2 delay buffers, 3,402 hold buffers. On
global-route parasitics the north strip's regions read 511.4 to 526.1 ps
and the others 567.3 to 586.6 ps: the estimate prices the north strip's
trunk on M5, and it runs on M7. Balanced there to 586.6 ps, the regions
came out at 574.8 to 599.0 ps (13 buffers), which put the latest registers
over the specification's 595 ps. The run was stopped at the start of
detailed routing. Since then the tree step leaves the north strip's regions
out of its target (the latest of the other regions and of the blocks'
mean register arrival), and global routing balances every region and the
blocks (region B, delay buffers ahead of the block trunk's root).

6 Top (top-route-7)
===================

``make signoff-build`` from the tree step on top-route-6's placement (the
same synthesis and placement), 12 threads; fill and finish were run again
twice after the route ECO changed (section 7). Flow figures from the
flow's logs.

====================================  =====================================
Step                                  Result
====================================  =====================================
Tree                                  south strip, west column and blocks
                                      balanced to the blocks' 473.1 ps (23
                                      region delay buffers); north strip's
                                      regions left at 494.1 to 554.6 ps;
                                      334 trim buffers; the blocks behind
                                      1 delay buffer (498.7 against 492.2
                                      ps); 5,010 hold buffers; 2 min 32 s
Global routing and its repair         regions on global-route parasitics
                                      467.9 to 514.6 ps, blocks 498.8 ps;
                                      after 7 delay buffers 504.5 to 528.2
                                      ps, blocks 524.4 ps; setup -54.3 ps
                                      before repair, -11.7 ps after it;
                                      hold +10.0 ps after 71 hold buffers;
                                      no overflow; 9 min 48 s
Detailed routing                      violations 14,426 / 1,994 / 1,501 /
                                      40 after passes 0 to 3, 0 at the
                                      end; 1 h 56 min at 12 threads
Route ECO (before fill)               extraction: setup +10.0 ps, hold
                                      -9.4 ps (3 endpoints); no setup
                                      swap (one endpoint within 10 ps, no
                                      faster twin); 3 hold swaps of the
                                      launching flop (SDFHx1 LVT to RVT):
                                      hold +0.3 ps, setup unchanged
Cells                                 28,319 placed (sign-off figure);
                                      SLVT 2.7 % by count, 1.6 % by area
====================================  =====================================

.. image:: img/muntjac_sic_route7_clocks.png
   :width: 600

.. image:: img/muntjac_sic_route7_placement.png
   :width: 600

The flow's pictures after finish: the clock nets (region trees in the
south strip, the west column and the north strip, the block trunk below
the partitions) and the placement.

7 Route ECO on top-route-7
==========================

The first fill of top-route-7 ran the setup ECO alone (no swap) and
extracted the layout inside the fill step. A sign-off of that layout
(``signoff run ... --out build/signoff/top7-pre``, stopped once the groups
below had reported) read 21,703 minimum-area misses on M2 and about 3,200
corner-spacing misses on M2 to M6 (routing), 9 wires of the database
missing from the GDS (lvs, noting that no wire had a patch), and hold
-8.7 ps at the fast corner at 3 endpoints. ``extract_parasitics`` had
dropped the detailed router's patches from the database that fill then
wrote. The extraction now runs in a process of its own on the routed
database (the fill step's database keeps all 47,331 patch rectangles of
the routed one), and hold misses are repaired by swaps to the slower
twin: the three endpoints are direct scan connections (Q to SI, no gate
between) in the staging SRAM collar, and the launching flop was the only
stage.

8 Sign-off and project checks (top-signoff-7)
=============================================

``make step-signoff-top JOBS=10`` on the final layout (signoff 1.6d) ended
FAIL only on two rows of ``signoff/pending`` (setup and port skew) with no
miss left under them; every measured figure of it is the one below. With
those rows removed and the slew rows brought to this layout's figures,
``make step-signoff-top JOBS=12`` ended **SIGNOFF OPEN muntjac_sic** in 29
min 45 s: 28 checks passed; open: clocks, electrical; not applicable:
frozen, antenna, faults, record. slack, crossings (12 of 12), constrained
(33 of 33), drc, lvs (7 of 7), routing (6 of 6), ir (VDD 1.61 %, VSS
1.73 %), gatesim (24 of 24), rtl (6 of 6), equiv (6 of 6), levels, mutants,
coverage, bench and power (245.38 mW) passed.

============  ==============================================================
Check         Result
============  ==============================================================
slack         setup +10.0 / +125.1 / +176.3 ps at SS / TT / FF in func,
              capture and mbist, +12.9 / +270.9 / +413.4 ps in shift; hold
              +23.5 / +11.3 / +0.5 ps in every mode; TNS 0
electrical    slew 3 pins at every corner, worst 417.8 ps at SS at
              ``wire6354/A`` (open)
clocks        port skew 45.2 / 31.9 / 28.6 ps at SS / TT / FF against 50 ps
              (passes); clock-pin slew at TT 61.6 ps against 60 ps at 8 of
              7,506 pins, worst ``u_merge/g_part[0].read_pair[7]`` (open)
============  ==============================================================

Project checks: ``flat-timing`` fails: setup -17.9 ps (TNS -116.3 ps) at
the slow corner in func, capture and mbist, from the port ``out_ready``
into ``u_merge/skid_data[16]``; hold -2.0 ps at the fast corner to the port
``scan_out[11]``; shift passes (+355.7 ps setup, +1.9 ps hold at the fast
corner). ``clock-report``: insertion 555.6 ps slow and 347.6 ps fast
passes against 595 ps; skew over flops and macros 164.1 ps slow and 106.5
ps fast fails against 100 ps: partition sinks at a mean of 524.8 ps, top
sinks at 464.8 ps (399.4 to 503.5 ps), the earliest a staging SRAM's clock
at 391.4 ps; the lockup latches stand apart at 220.6 to 228.6 ps.
``phys-report`` passes (partition 54.0 %, top 77.7 %, die 1.600:1, SLVT
2.7 % of the top's cells and 0.8 % of the whole block by count).
``chain-check`` passes (4 chains of 2,120 to 2,121 flops in a partition, 16
of 2,576 to 2,577 at the top, 16 of 16 partition-top crossings and 2 of 2
clock changes with a lockup latch). ``scan-shift-top`` passes (16 chains,
1,091 s), ``reset-xsim`` passes, ``mbist-power`` passes: 243.19 against
245.38 mW (0.991).

Against top-route-5:

==========================  ==================  ==================
Figure                      top-route-5         top-route-7
==========================  ==================  ==================
Setup WNS func, SS          -11.3 ps            +10.0 ps
Hold WNS, worst corner      +3.1 ps             +0.5 ps
Slew misses at SS           37, worst 445 ps    3, worst 418 ps
Clock-pin slew at TT        159.5 ps            61.6 ps
Port skew SS / TT / FF      134 / 91 / 64 ps    45 / 32 / 29 ps
Flat setup, func slow       -11.3 ps            -17.9 ps
Flat hold, worst            +0.1 ps             -2.0 ps
Insertion, slow             502.3 ps            555.6 ps
Skew, slow / fast           182.9 / 108.0 ps    164.1 / 106.5 ps
Hold buffers after the tree 7,175               5,010
Detailed routing            2 h 20 min          1 h 56 min
==========================  ==================  ==================

9 Open
======

The slew pins and the clock-pin slew miss by little, and buffering on the
routed top would need detailed routing again, which the flow does not do.
The flat checks are the block's own: routed, the top's region trees arrive
about 50 ps before their global-route estimate, while the blocks' trunk
arrives at it, so the balance on global-route parasitics leaves the blocks'
registers about 60 ps after the top's. The flat setup miss on
``out_ready`` and the flat hold miss to ``scan_out[11]`` are port paths
that the top's own sign-off, with the partitions as their views, meets.
The half buffers of the north and south strips are built by two copies of
the same code in ``flow/scripts/cts_regions.tcl``, left as they are since
changing the file redoes the top from its tree step.
