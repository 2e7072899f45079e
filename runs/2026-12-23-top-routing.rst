.. ===========================================================================
.. 2026-12-23-top-routing.rst  Top clock tree and routing
.. ===========================================================================

==============================
Top Clock Tree and Routing
==============================

1 Runs
======

The top ``muntjac_sic`` ran twice from synthesis on the views of the routed
partition, in a die of 500.192 x 312.620 um: top-route-1 on the views of
partition pass 3, and top-route-2 on those of partition pass 4, from an
empty build folder. top-route-1 was stopped in detailed routing;
top-route-2 reached GDS (section 4). Its clock
tree was first tried on earlier placements (trials below), then built by the
committed flow. Runs were at 4 to 8 threads.

2 Clock tree trials
===================

The tree builder gives the top's SRAMs and partitions a macro tree of its
own, and it takes the 144 clock gates of the output merge as macro sinks too.
With the partitions on that tree and their views' insertion delay, it added
3,558 delay buffers. The partitions were then taken off the builder's tree
and given a trunk of their own in the south strip (specification, section 8).
The register arrivals of the top at the slow corner, before repair, were as
follows.

=====================================  ===========  ===========  ===========
Tree                                   Earliest     Mean         Latest
=====================================  ===========  ===========  ===========
Builder's defaults                     452 ps       541 ps       640 ps
Clusters of 30, 60 um, buffers 120 um  395 ps       474 ps       533 ps
Same, early leaves delayed             427 ps       475 ps       533 ps
=====================================  ===========  ===========  ===========

Early leaves are delayed at the slow corner. The tree's latest branches are
long wires with repeaters, whose delay falls less from the slow to the fast
corner than that of the gated branches, which are chains of cells. Balanced
at the slow corner, the tree is still about 120 ps apart at the fast corner
(a gated merge register at 252 ps against a register on a long branch at
375 ps), so hold repair at the fast corner met about 5,200 endpoints.

In the committed run the partition pins arrive at 197.6 ps at the slow
corner. With the partitions' mean register insertion of 285.7 ps, the top's
registers were balanced to 483 ps: 82 buffers delayed early leaves, and two
buffers ahead of the register tree brought its mean to 471 ps.

3 Repair and routing
====================

After the tree the flow found 460 setup and 5,238 hold endpoints short, and
inserted 7,828 hold buffers (setup WNS +2.0 ps, hold WNS +10.0 ps on
placement parasitics). Global routing then finished without overflow, but on
its parasitics setup read -94 ps (``u_staging/coef_ready``) and hold -213 ps
(the lockup latch ``scan_lockup_4_0``). The hold repair after global routing
ran for over 30 minutes, and its incremental routing in the south strip
dropped the clock nets' non-default rules one by one without converging. It
was stopped, and the top now skips repair after global routing.

The lockup latches at the partition-to-top crossings are clocked by a leaf
of the top's register tree, not by the partition clock that launches into
them, so any lateness of that leaf counts fully against their hold. Clocking
each latch from its partition's trunk leaf would tie it to the launching
clock.

4 Second run (top-route-2)
==========================

The lockup latches behind the partitions' scan outputs now hang on the trunk
leaf of their partition, beside it (16 latches moved), and the final report
gets a resistance for M8 and M9 so that its drop analysis can run. The run
was at 8 threads, on the views of partition pass 4 (mean insertion 284.6 ps
at the slow corner).

====================================  =====================================
Step                                  Result
====================================  =====================================
Placement and the tree                20,869 cells placed,
                                      30,935 after the tree and repair
Block clock pins, slow                199.7 to 200.2 ps
Trim buffers on early leaves          66, register mean 412.8 ps
Delay chain ahead of the registers    3 buffers, mean 494.2 ps against
                                      475.6 ps (18.6 ps late, flow warning)
Repair after the tree                 setup -17.5 ps (34 endpoints, TNS
                                      -131.4 ps, ``u_dist/ld_addr[29]``);
                                      8,558 hold buffers, hold +10.0 ps
                                      (placement parasitics)
Global routing                        no overflow after extra iterations;
                                      10.4 % of M2 to M7, M7 almost unused
Detailed routing, iteration 0         43.5 minutes, 8,575 violations
Detailed routing, iteration 1         13,235 at its start, 1,830 at its end
                                      (67 minutes)
Detailed routing, whole               0 violations after 3 h 32 min at 8
                                      threads (peak 14.7 GB)
Final report, fill, GDS               done; bump map rebuilt (60 VDD and 60
                                      VSS feed points)
====================================  =====================================

The violations after iteration 0 lie on M2 and M3: 2,787 end-of-line
keep-outs, 2,383 rechecks and 1,233 shorts on M2, and 1,669 rechecks and 804
spacing violations on M3. The picture of the global-routed top
(``runs/img/muntjac_sic_grt.png``) shows the top's cells packed in the south
strip and the west column, where every partition pin (all on the partitions'
south edges), the output merge and most of the 8,558 hold buffers meet.
Iterations 0 and 1 took 43 and 67 minutes; the router then converged to
no violation, and the top reached GDS 6 hours 17 minutes after the partition
started from synthesis.

.. image:: img/muntjac_sic_grt.png
   :width: 600

5 Open
======

Detailed routing of the top took 3.5 hours. What the records support as
causes: the density of pins and hold buffers in the 24.3 um south strip,
and the hold repair at the fast corner, which the tree's corner-dependent
skew makes large (section 2). Sign-off of the top, flat timing, the flat
clock report, the top's scan shift simulation and the MBIST power
comparison were started on the routed top when this record was written and
had not finished; their figures are not in this record. The first items of
the top's sign-off show one failure so far: ``structure``, a constant
output (``out_data[74]``) not listed under ``[[allow]]``.
