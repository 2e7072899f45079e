.. ===========================================================================
.. 2026-12-22-placement.rst  Both levels through detailed placement
.. ===========================================================================

===================================
Placement of the Partition and Top
===================================

1 Runs
======

``make part-place part-views top-place`` ran from a clean build folder at 8
threads: the partition through detailed placement (402 s), its views from the
placed database for the top (34 s), and the top through detailed placement
(488 s). ``make part-check-floorplan`` and ``make top-check-floorplan`` then
held both databases to the floorplan and scan targets. Timing below is
OpenROAD's at the slow corner in mode ``func`` before the clock tree, with
ideal clocks, 5 % OCV derates and 30 ps setup uncertainty.

2 Results
=========

The figures of both levels are given below.

=================================  =========================  ==============================
Figure                             ``sic_part``               ``muntjac_sic``
=================================  =========================  ==============================
Outline                            109.3 x 289.2 um           524.0 x 327.5 um (1.600:1)
Utilization (cells, taps, macros)  45.5 % of 30,749 um2       78.0 % (partitions as macros)
Placed cells                       53,621                     33,650
Setup WNS, group ``clk``           +162.9 ps                  +47.3 ps
Setup TNS                          0                          0
Scan chains                        4, 2,120 to 2,121 flops    16, 2,576 to 2,577 flops
SLVT share                         0.0 %                      0.0 %
Macros rotated                     none                       none
=================================  =========================  ==============================

The worst partition path runs from the pass control's prefetch register
through the coefficient control's stale flags (784 ps of arrival against 920
ps required). The worst top path starts at ``out_ready`` with its 500 ps
budget and ends at the merge's skid register.

3 Outline
=========

The first estimate of 86 x 230 um was sized for 25,000 cells. The flow's
synthesis gave 7,180 um2 of standard cells at one lane. With 24 % growth to
routing, about 2,500 hold buffers at the SRAM inputs (182 um2) and the 6,320
um2 of macros, 54 % after routing needs about 28,800 um2 of core. At 1.6:1 for
the die, with 12 um channels, 14 and 24 um strips and the 40 and 10 um
columns, the partition comes to about 104 x 277 um. The flow's outline of
109.3 x 289.2 um rounds this up to the placement grid with room for the rows
beside the macros.

4 Open
======

The top shows five max-slew violations after placement (worst 451 ps against
320 ps, on ``u_staging/coef_ready`` and the broadcast of ``bist_pattern``).
Repair after the clock tree has not been run. No clock tree, routing, hold
repair or routed utilization exists yet, so R8 (54 % routed) is still open.
