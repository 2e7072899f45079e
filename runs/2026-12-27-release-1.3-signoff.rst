.. ===========================================================================
.. 2026-12-27-release-1.3-signoff.rst  One clean make signoff of release 1.3
.. ===========================================================================

===================================================
Release 1.3: One make signoff From a Clean Checkout
===================================================

1 Run
=====

Release 1.3's layouts had been built in steps: the partition by ``make
part-views`` (part-route-13), the top once from the RTL (top-route-16) and
again from its clock tree on a copy of that build with new clock offsets and
a changed route ECO (top-route-17), and the steps of ``make signoff`` ran as
its two branches and then again after the rebuild (record of release 1.3).
The requirements call the design signed off only when one ``make signoff``
from a clean checkout gives SIGNOFF PASS at every level with every step
passing, so that call was made once on the release commit.

The checkout was a fresh clone of 4523ab2 with no build folder, in a new
folder under the cache, on 2026-12-27. ``make signoff`` ran at the pinned
thread counts (partition flow 8, top flow 12, partition sign-off 3 beside the
top's flow, top sign-off 8) from 12:12 to 17:00 UTC.

====================  =====================================================================
Run                   What it is
====================  =====================================================================
part-route-14         ``sic_part`` from synthesis to GDS and its views (``make part-views``,
                      12:12 to 13:15)
top-route-18          ``muntjac_sic`` from synthesis to GDS on part-route-14's views,
                      route ECO and finish included (13:15 to 16:00, detailed routing
                      8,138 s)
part-signoff-15       ``signoff run signoff/sic_part.toml --record`` (step
                      ``signoff-part``, 13:15 to 14:33)
top-signoff-21        ``signoff run signoff/muntjac_sic.toml --record`` (step
                      ``signoff-top``, after part-signoff-15's record)
release-part-7        ``signoff run signoff/sic_part.toml --release`` on part-route-14,
                      lock and record compared
release-top-6         ``signoff run signoff/muntjac_sic.toml --release`` on top-route-18,
                      lock, record and levels compared, at 4 threads beside the top's
                      sign-off
handoff-1.3-clean     ``make handoff-files`` on top-route-18 and part-route-14
====================  =====================================================================

2 Steps
=======

Every step of the call passed, and the summary ended with none failed and
none open.

=====================  ======  ========  ====================================================
Step                   Result  Time (s)  Figure
=====================  ======  ========  ====================================================
signoff-part           PASS       4,736  SIGNOFF PASS sic_part, 27 passed
scan-shift-part        PASS         174  4 chains shifted on the final netlist
ir-crossings-part      PASS         969  VDD 0.292 %, VSS 0.359 % at the top's crossings
signoff-top            PASS       2,816  SIGNOFF PASS muntjac_sic, 29 passed
mbist-power            PASS         798  Block 246.50 / 244.40 mW (0.991), partition 0.806
flat-timing            PASS         300  Setup +13.2 ps slow, hold +2.9 ps fast
clock-report           PASS         203  Insertion 511.3 / 332.4 ps, skew 80.9 / 77.4 ps
phys-report            PASS           4  Partition 53.06 %, SLVT 0.6 % of the block
chain-check            PASS           0  Chains within 1 % at both levels
scan-shift-top         PASS         752  16 chains shifted on the final netlists
mbist-netlist          PASS       1,583  18,440 cycles, 9,040 from start to done
reset-xsim             PASS          22  126 output beats in 3 symbols checked
crossings-check        PASS           4  Four copies fed at the committed points
=====================  ======  ========  ====================================================

3 Layouts Against the Earlier Builds
====================================

The clean build gave the same layouts as the builds of release 1.3 that had
been signed off in steps. The files below were compared with those of
part-route-13 and top-route-17 by SHA-1. The SPEF files were compared
without their header lines (date, program and version), and the GDS files
record by record with the dates of their library and structure headers set
to zero, since both hold the time at which they were written.

===============================================  ======================================
File                                             Against part-route-13 and top-route-17
===============================================  ======================================
Partition final netlist and SDC                  Equal
Partition views (LEF, Liberty, latencies, stub)  Equal
Partition SPEF                                   Equal but for the header
Partition GDS                                    Equal but for the header dates
Top floorplan, placement and clock tree          Equal
Top scan chains and bump map                     Equal
Top final netlist and SDC                        Equal
Top SPEF                                         Equal but for the header
Top GDS                                          Equal but for the header dates
===============================================  ======================================

The top's global-route database differs in its bytes while its log matches
line for line but for run times, and the final netlist, parasitics and GDS
that follow it are equal. The synthesized netlists differ only in the
source paths of their attributes, which name the clone's folder.

4 Sign-off
==========

Both levels give SIGNOFF PASS with the figures of part-signoff-14 and
top-signoff-20, and the record that both runs wrote (``runs/signoff.csv``)
came out unchanged. Slacks below are in ps. The top's run counts 29 passed
items against top-signoff-20's 30, because the lock check has no locked
limits to compare beside a clone and is not applicable there. The release
runs compare the lock.

The one figure that moved is the partition's mutant score. Sign-off's draw
sets mutant 10 (``u_update.start`` stuck at 1 in the logic of ``upd_tag``)
aside by its own rule, which it describes as changing only a RAM's idle
pins, unused reads, the order of words or scan mode, and draws another in
its place. part-signoff-14 had listed 10 as a survivor. Among the files
that the partition's run reads, the commits from 441b762 to 4523ab2 change
only the partition's own testbench (``tb/sic_part_tb.sv``, the ``seq_done``
stall check), which sign-off's bench does not compile. Why the rule now
takes mutant 10 was not looked into. release-part-7 draws the same.

The release runs ran from the project's root on the clean build, at
1e724d1, whose commits after 4523ab2 change documents and add a counting
script only. Both pass with their lock compared:

::

   release-part-7  SIGNOFF PASS sic_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release-top-6   SIGNOFF PASS muntjac_sic: 31 passed; not applicable: frozen, antenna, faults

===============================  =======================  =======================
Figure                           Earlier                  Clean call
===============================  =======================  =======================
Partition setup, SS / TT / FF    +13.2 / +251.5 / +315.7  +13.2 / +251.5 / +315.7
Partition hold, SS / TT / FF     +31.2 / +18.9 / +2.3     +31.2 / +18.9 / +2.3
Partition power                  56.82 mW                 56.82 mW
Partition mutants, all           90.0 %                   93.3 %
Top setup, SS / TT / FF          +21.7 / +155.9 / +206.2  +21.7 / +155.9 / +206.2
Top hold, SS / TT / FF           +22.3 / +13.0 / +1.5     +22.3 / +13.0 / +1.5
Top drop, VDD                    1.64 %                   1.64 %
Top clock-pin slew, TT           54.2 ps                  54.2 ps
Block power, workload            246.50 mW                246.50 mW
Top mutants, all / control       96.7 / 95 %              96.7 / 95 %
Gate-level runs, each level      24 of 24                 24 of 24
===============================  =======================  =======================

5 Hand-off
==========

The hand-off views were written again from the clean build
(handoff-1.3-clean, 38 files, both GDS with a PASS record, manifest
``runs/2026-12-27-handoff-manifest-1.3-clean.txt``) and compared with
release 1.3's first hand-off (``runs/2026-12-27-handoff-manifest-1.3.txt``).
Twenty-six files are equal. The GDS and SPEF files of both levels differ
only in their header dates. Four Liberty views of the top (shift at all
three corners and the typical view) and the four mode SDC files of the
partition hold the same lines in another order, since the writers emit
arcs and derates in an order that varies from run to run.

6 Not Checked
=============

No ECO script or metal patch outside the flow exists, so none is kept
apart. The call does not run the CI steps, which were rehearsed on
0ebcc30 and 5f7e65c in fresh clones. The mutants that stay open, the narrow
hold margins and the file dates followed by ``bump-sources`` are those of
the release 1.3 record, section 9, and this run changes none of them. The
item of that section on the partition's input rules is closed by the rule
that a symbol's pass commands are given no earlier than its ``ld_start``
(interface specification, section 2). The layout pictures in ``runs/img``
were drawn again from the clean build (``make pictures``).
