.. ===========================================================================
.. 2026-12-23-top-routing.rst  Top clock tree and routing
.. ===========================================================================

==============================
Top Clock Tree and Routing
==============================

1 Runs
======

The top ``muntjac_sic`` ran from synthesis to GDS on the views of the
routed partition (partition pass 3), in a die of 500.192 x 312.620 um. Its
clock tree was first tried on earlier placements (trials below), then built
by the committed flow. Runs were at 4 to 8 threads.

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
