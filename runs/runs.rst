.. ===========================================================================
.. runs.rst  Table of decisive runs
.. ===========================================================================

=========
Run Table
=========

Each row below is one run that decided something. Slack figures are at the SS
corner in mode ``func`` with 5 % OCV and 30 ps setup uncertainty, in ps, with
ideal clocks before the clock tree. A dash means that the stage does not give
the figure, and "not run" that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - lanes-synth
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 5,598 um2 at one lane, 7,499 um2 at two
     - 2026-12-22-first-synthesis
   * - bench-1
     - RTL bench, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - 2026-12-22-bench
   * - part-place-1
     - detailed placement
     - +162.9
     - 0
     - not run
     - not run
     - not run
     - 30,749 um2 core, 45.5 %
     - 2026-12-22-placement
   * - top-place-1
     - detailed placement
     - +47.3
     - 0
     - not run
     - not run
     - not run
     - 524.0 x 327.5 um die
     - 2026-12-22-placement
   * - checks-1
     - project checks
     - -
     - -
     - -
     - -
     - -
     - -
     - 2026-12-22-project-checks
   * - bench-2
     - RTL bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - 2026-12-23-bench
   * - part-route-1
     - GDS, 109.3 x 289.2 um
     - -
     - -
     - -
     - 0
     - 2 router
     - 48.8 %
     - 2026-12-23-partition-routing
   * - part-route-2
     - GDS, 103.4 x 274.3 um
     - -
     - -
     - -12.3
     - 0
     - 0
     - 54.1 %
     - 2026-12-23-partition-routing
   * - part-route-3
     - GDS, views
     - -
     - -
     - -
     - 0
     - 0
     - 53.6 %
     - 2026-12-23-partition-routing
   * - part-signoff-3
     - sign-off of part-route-3
     - +78.7
     - 0
     - -3.4
     - -
     - 0
     - 53.6 %
     - 2026-12-23-partition-routing
   * - part-route-4
     - GDS, views, from synthesis
     - -
     - -
     - -
     - 0
     - 0
     - 54.1 %
     - 2026-12-23-partition-routing
   * - part-signoff-4
     - sign-off of part-route-4
     - +88.7
     - 0
     - -0.1
     - -
     - 0
     - 54.1 %
     - 2026-12-23-partition-routing
   * - top-route-1
     - global routing on part-route-3 views; detailed routing stopped
     - -94 (global-route parasitics)
     - -
     - -213 (same)
     - 0
     - not reached
     - 500.2 x 312.6 um die
     - 2026-12-23-top-routing
   * - top-route-2
     - GDS and sign-off, FAIL
     - -155.7 (sign-off, routed)
     - -
     - -121.8 (FF, func)
     - 0
     - 0 router
     - 500.2 x 312.6 um die
     - 2026-12-23-top-routing
   * - rtl-bench
     - RTL bench of the frozen RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - 2026-12-23-top-equivalence
   * - xing-old
     - crossings on the top-route-2 netlist with the new entries
     - -
     - -
     - -
     - -
     - -
     - -
     - 2026-12-23-top-equivalence
   * - top-route-3
     - frozen RTL; placed netlist against RTL, 6 of 6
     - -
     - -
     - -
     - 0
     - see record
     - 500.2 x 312.6 um die
     - 2026-12-23-top-equivalence
   * - top-mesh-1
     - new M8 and M9 mesh on a copy of top-route-2, ir only
     - -
     - -
     - -
     - -
     - -
     - VDD 1.61 %, VSS 1.73 %
     - 2026-12-23-top-grid
   * - part-signoff-4b
     - sign-off of part-route-4 again, GDS merged anew
     - +88.7
     - 0
     - -0.1
     - -
     - 0
     - 54.1 %
     - 2026-12-23-partition-routing
   * - part-route-5
     - constants folded in synthesis, GDS, 4 threads; RTL comparison fails
     - -
     - -
     - -
     - 0
     - 0
     - 50.2 %
     - 2026-12-23-partition-routing
   * - top-signoff-3
     - sign-off of top-route-3, FAIL (rtl and structure by stale rows only)
     - -235.5 (sign-off, routed)
     - -
     - -96.2 (FF, func)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-23-top-routing
   * - part-route-6
     - rebuild of pass 4 from an empty folder, GDS, 8 threads, 47 min
     - -
     - -
     - -
     - 0
     - 0
     - 54.1 %
     - 2026-12-24-top-rebuild
   * - part-signoff-5
     - sign-off of part-route-6, OPEN (ir, slack, electrical)
     - +88.7
     - 0
     - -0.1
     - -
     - 0
     - 54.1 %
     - 2026-12-24-top-rebuild
   * - top-dev-b to top-dev-e
     - trials to global routing on partition views after the tree
     - -
     - -
     - -
     - 0, 195 (see record)
     - not run
     - -
     - 2026-12-24-top-rebuild
   * - top-route-4
     - no cells in the channels, repair after global routing, GDS, 12 threads
     - -119.8 (global route)
     - -
     - -53.8 (global route)
     - 0
     - 0
     - 500.2 x 312.6 um die, 36,338 cells
     - 2026-12-24-top-rebuild
   * - top-signoff-4
     - sign-off of top-route-4
     - -84.6 (sign-off, routed)
     - -
     - -14.1 (SS, func)
     - 0
     - see record
     - 500.2 x 312.6 um die
     - 2026-12-24-top-rebuild
   * - top-route-5
     - register tree by region, M7 through the channels, repair of slew, setup and hold on global-route parasitics, GDS, 12 threads
     - 0.0 within the 10 ps margin (global route)
     - -
     - +10.0 (global route)
     - 0
     - 0
     - 500.2 x 312.6 um die, 30,108 placed cells (sign-off figure)
     - 2026-12-24-top-regions
   * - top-signoff-5
     - sign-off of top-route-5
     - -11.3 (sign-off, routed)
     - -30.9
     - +3.1 (FF, func)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-24-top-regions
   * - part-route-7
     - tie nets split after global placement, hold repaired with delay cells at a 14 ps margin, GDS and views, 8 threads
     - +12.8 within the 10 ps margin (global route)
     - -
     - 3,149 hold buffers after the tree
     - 0
     - 0
     - 54.0 % routed, 57,593 placed cells (sign-off figure)
     - 2026-12-24-closure
   * - part-signoff-6
     - sign-off of part-route-7: SIGNOFF PASS
     - +19.1 (sign-off, routed)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um
     - 2026-12-24-closure
   * - top-dev-o to top-dev-r
     - north strip in quarters; regions balanced on global-route parasitics (trials)
     - met within the 30 ps margin (global route, top-dev-r)
     - -
     - +10.0 (global route, top-dev-r)
     - 0
     - not run
     - -
     - 2026-12-24-closure
   * - eco-1 to eco-4
     - threshold-swap setup ECO on a copy of top-route-5's routed database (trials)
     - +0.4 (extraction, after 15 swaps)
     - 0
     - +1.7
     - -
     - -
     - -
     - 2026-12-24-closure
   * - top-route-6
     - top on partition pass 5, stopped at detailed routing (regions 575-599 ps on global-route parasitics)
     - +5.1 within the 30 ps margin (global route)
     - -
     - +10.0 (global route)
     - 0
     - not run
     - -
     - 2026-12-24-closure
   * - top-route-7
     - north strip balanced on global routing, blocks in the balance, route ECO, GDS, 12 threads
     - +10.0 (extraction, before fill)
     - 0
     - +0.3 (extraction, after 3 hold swaps)
     - 0
     - 0
     - 500.2 x 312.6 um die, 28,319 placed cells (sign-off figure)
     - 2026-12-24-closure
   * - top-signoff-7
     - sign-off of top-route-7: OPEN (clocks, electrical)
     - +10.0 (sign-off, routed)
     - 0
     - +0.5 (FF)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-24-closure
   * - top-route-8
     - regions balanced with routed offsets, leaves over 90 um split, long-wire rule of double width; stopped in detailed routing at 111 rectangle-only violations
     - -10.9 (global-route estimate)
     - -
     - +10.0 (global routing, after 140 hold buffers)
     - 0
     - 111 (iterations 4 to 8)
     - 500.2 x 312.6 um die
     - 2026-12-24-top-route-8
   * - top-route-9
     - as top-route-8 with a long-wire rule of double spacing, GDS, 12 threads
     - +0.8 (extraction, before fill)
     - 0
     - +0.1 (extraction)
     - 0
     - 0
     - 500.2 x 312.6 um die, 28,418 placed cells (phys-report)
     - 2026-12-24-top-route-8
   * - top-signoff-9
     - sign-off of top-route-9: OPEN (electrical, slew at 2 pins); clock report passes (skew 97.4 ps); flat setup -38.7 ps
     - +0.8 (sign-off, routed)
     - 0
     - +0.6 (FF)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-24-top-route-8
   * - part-signoff-7
     - sign-off of part-route-7 at 3 threads beside the top's routing: SIGNOFF PASS (28 passed, goals with the locked outline)
     - +19.1 (sign-off, routed)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 54.0 %
     - 2026-12-24-top-route-8
   * - mbist-netlist-1
     - MBIST from the TAP pins on the final netlists of top-route-7 and part-route-7 (repeated on top-route-9 with the same figures): 22 memories pass in 9,840 clk cycles from start to done, 3 stuck bits named
     - -
     - -
     - -
     - -
     - -
     - -
     - 2026-12-25-mbist-netlist
   * - mbist-netlist-broken
     - same step with a wrong expected memory: FAIL, as it must
     - -
     - -
     - -
     - -
     - -
     - -
     - 2026-12-25-mbist-netlist
   * - eco-probe-9
     - route ECO with the slew and partition-pin passes on a copy of top-route-9's routed database, then flat timing in func: 163 slew swaps, 1 setup swap; flat setup -38.7 -> -4.8 ps slow, hold +0.6 ps fast
     - +0.8 (extraction)
     - 0
     - +0.1 (extraction)
     - -
     - -
     - -
     - 2026-12-25-release-run
   * - part-route-8
     - partition from RTL to GDS and views in one clean ``make signoff`` (fresh clone, empty build, 8 threads); netlist and DEF identical to part-route-7; views with the 320 ps input limit
     - +19.1 (sign-off)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 54.0 %
     - 2026-12-25-release-run
   * - part-signoff-8
     - sign-off of part-route-8 in the clean ``make signoff`` (start 3) at 3 threads: SIGNOFF PASS (27 passed), figures equal to runs/signoff.csv
     - +19.1 (sign-off, routed)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 54.0 %
     - 2026-12-25-release-run
   * - top-route-10
     - top from synthesis to GDS in the clean ``make signoff`` (start 3, 2e8aa65) on the views with the input limit, 12 threads, detailed routing 1 h 40 min
     - +4.7 (extraction, after 6 ECO swaps; -12.7 before)
     - 0
     - +4.8 (extraction)
     - 0
     - 0
     - 500.2 x 312.6 um die, 28,543 placed cells (phys-report)
     - 2026-12-25-release-run
   * - top-signoff-10
     - sign-off of top-route-10: FAIL (clocks: clock-pin slew 80.6 ps at TT, 7 pins, a TAP leaf; electrical only on the stale pending slew row); all 11 project steps but signoff-top pass, flat setup +10.9 ps, flat skew 94.5 ps
     - +4.7 (sign-off, routed)
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-25-release-run
   * - release-part-1
     - ``signoff run signoff/sic_part.toml --release`` on part-route-8: SIGNOFF PASS (28 passed, record compared)
     - +19.1
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 54.0 %
     - 2026-12-25-release-run
   * - top-recheck-10
     - ``signoff run --only electrical,clocks`` on top-route-10 with the new pending list: electrical PASS (25 of 25), clocks OPEN (the 4 TT clock-pin slew items), PARTIAL as any ``--only`` run
     - -
     - -
     - -
     - -
     - -
     - -
     - 2026-12-25-release-run
   * - top-route-11
     - top from the tree step on a copy of the clean run's build, TAP clock leaves split from 60 um (fdd31e3), 12 threads, detailed routing 1 h 55 min
     - +3.4 (extraction, 1 ECO swap)
     - 0
     - +3.4 (extraction)
     - 0
     - 0
     - 28,540 placed cells (phys-report)
     - 2026-12-25-release-run
   * - top-signoff-11
     - sign-off of top-route-11: FAIL on levels only (no partition record in the copied build); clocks 44 of 44 and electrical 25 of 25 pass; flat setup +5.2 ps, hold +5.2 ps, flat skew 97.8 / 72.4 ps; scan-shift-top, mbist-netlist, chain-check, phys-report, reset-xsim pass
     - +5.2 (flat, slow)
     - 0
     - +5.2 (flat, fast)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-25-release-run
   * - part-route-9
     - partition from synthesis to GDS in the clean ``make signoff`` of release 1.0 (ddfab12), 8 threads, detailed routing 27 min; netlist identical to part-route-8
     - +19.1 (sign-off)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 54.0 %
     - 2026-12-25-release-1.0
   * - part-signoff-9
     - sign-off of part-route-9 (``--record``): SIGNOFF PASS, 27 passed
     - +19.1
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 54.0 %
     - 2026-12-25-release-1.0
   * - release-part-2
     - ``signoff run signoff/sic_part.toml --release`` on part-route-9, lock and record compared: SIGNOFF PASS, 29 passed
     - +19.1
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 54.0 %
     - 2026-12-25-release-1.0
   * - top-route-12
     - top from synthesis to GDS in the clean ``make signoff`` of release 1.0 (ddfab12), 12 threads, detailed routing 1 h 46 min; netlist identical to top-route-11
     - +3.4 (extraction, 1 ECO swap)
     - 0
     - +3.4 (extraction)
     - 0
     - 0
     - 500.2 x 312.6 um die, 28,540 placed cells (phys-report)
     - 2026-12-25-release-1.0
   * - top-signoff-12
     - sign-off of top-route-12 (``--record``): SIGNOFF PASS, 29 passed; all 11 steps of ``make signoff`` pass, flat setup +5.2 ps, hold +5.2 ps, flat skew 97.8 / 72.4 ps
     - +3.4 (sign-off, routed)
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-25-release-1.0
   * - release-top-1
     - ``signoff run signoff/muntjac_sic.toml --release`` on top-route-12, lock, record and levels compared: SIGNOFF PASS, 31 passed
     - +3.4
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-25-release-1.0
   * - lanes-2
     - RTL bench at ``LANES`` 2 on a copy of dc4835a, twelve of twelve runs pass; workload symbol period 1,440 and latency 1,132 cycles
     - -
     - -
     - -
     - -
     - -
     - -
     - 2026-12-25-lanes-2
   * - part-route-10
     - partition from synthesis to GDS in the clean ``make signoff`` of release 1.1 (b3d0a98), 8 threads, detailed routing 25 min; final netlist byte-identical to part-route-9
     - +19.1 (sign-off)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 54.0 %
     - 2026-12-26-release-1.1
   * - part-signoff-10
     - sign-off of part-route-10 (``--record``): SIGNOFF PASS, 27 passed, figures equal to part-signoff-9's; ``ir-crossings-part`` on its four copies: VDD 0.403 to 0.442 %, VSS 0.387 to 0.433 % against 0.4 % (open, pending)
     - +19.1
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 54.0 %
     - 2026-12-26-release-1.1
   * - release-part-3
     - ``signoff run signoff/sic_part.toml --release`` on part-route-10, lock and record compared: SIGNOFF PASS, 29 passed
     - +19.1
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 54.0 %
     - 2026-12-26-release-1.1
   * - top-route-13
     - top from synthesis to GDS in the clean ``make signoff`` of release 1.1 (b3d0a98), 12 threads, detailed routing 1 h 46 min; regions balanced on one basis with the partitions and offsets from top-route-12; flat skew 96.0 / 62.9 ps, insertion 546.5 / 346.0 ps
     - +3.7 (extraction, 1 ECO swap)
     - 0
     - +4.7 (extraction)
     - 0
     - 0
     - 500.2 x 312.6 um die, 28,633 placed cells (phys-report)
     - 2026-12-26-release-1.1
   * - top-signoff-13
     - sign-off of top-route-13 (``--record``): SIGNOFF PASS, 29 passed, ``scan_en`` timed in ``shift``; 12 of 13 steps of ``make signoff`` pass and ``ir-crossings-part`` is open; flat setup +15.9 ps, hold +5.2 ps, flat skew 96.0 / 62.9 ps; MBIST whole sequence 18,440 cycles on the final netlists
     - +3.7 (sign-off, routed)
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-26-release-1.1
   * - release-top-2
     - ``signoff run signoff/muntjac_sic.toml --release`` on top-route-13, lock, record and levels compared: SIGNOFF PASS, 31 passed
     - +3.7
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-26-release-1.1
   * - mutants-1.1
     - ``--only mutants`` at both levels on 92d93fe (symbol-buffer read count in the bench): top 93.3 % and 95 % (control 103 caught by ``subbands``), partition 100 % and 95 %; survivors 20, 26 and 101 at the top and 101 in the partition are answered outside sign-off (``make check-bound``, ``make mutant-proofs``)
     - -
     - -
     - -
     - -
     - -
     - -
     - 2026-12-26-mutants
   * - part-route-11
     - partition from synthesis to GDS in the second clean ``make signoff`` of release 1.1 (92d93fe), 8 threads; final netlist and views byte-identical to part-route-10, GDS equal but for time stamps
     - +19.1 (sign-off)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 54.0 %
     - 2026-12-26-release-1.1-rebuild
   * - part-signoff-11
     - sign-off of part-route-11 (``--record``): SIGNOFF PASS, 27 passed, every figure equal to part-signoff-10's; ``ir-crossings-part`` as before (open, pending)
     - +19.1
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 54.0 %
     - 2026-12-26-release-1.1-rebuild
   * - release-part-4
     - ``signoff run signoff/sic_part.toml --release`` on part-route-11, lock and record compared: SIGNOFF PASS, 29 passed
     - +19.1
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 54.0 %
     - 2026-12-26-release-1.1-rebuild
   * - top-route-14
     - top from synthesis to GDS in the second clean ``make signoff`` of release 1.1 (92d93fe), 12 threads; final netlist byte-identical to top-route-13, GDS and SPEF equal but for time stamps
     - +3.7 (extraction, 1 ECO swap)
     - 0
     - +4.7 (extraction)
     - 0
     - 0
     - 500.2 x 312.6 um die, 28,633 placed cells (phys-report)
     - 2026-12-26-release-1.1-rebuild
   * - top-signoff-14
     - sign-off of top-route-14 (``--record``): SIGNOFF PASS, 29 passed, figures equal to top-signoff-13's but the control mutant score (95 %); 12 of 13 steps of ``make signoff`` pass and ``ir-crossings-part`` is open; whole run 4 h 25 min
     - +3.7 (sign-off, routed)
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-26-release-1.1-rebuild
   * - release-top-3
     - ``signoff run signoff/muntjac_sic.toml --release`` on top-route-14, lock, record and levels compared: SIGNOFF PASS, 31 passed
     - +3.7
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-26-release-1.1-rebuild
   * - part-route-12
     - partition from synthesis to GDS in the clean ``make signoff`` of release 1.2 (8951547), 8 threads, with the extra M5 pair at the row starts east of the west memories; synthesis as part-route-11 but for source paths
     - +28.1 (sign-off)
     - 0
     - +3.4 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 53.9 %
     - 2026-12-26-release-1.2
   * - part-signoff-12
     - sign-off of part-route-12 (``--record``): SIGNOFF PASS, 27 passed; IR with the pins fed whole VDD 0.285 %, VSS 0.294 % (was 0.395 / 0.364 %)
     - +28.1
     - 0
     - +3.4 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 53.9 %
     - 2026-12-26-release-1.2
   * - sic_part_crossings
     - ``ir-crossings-part`` on part-route-12 fed at the 1,020 VDD and 969 VSS vias of top-route-15's M7 pattern, the same in every copy: VDD 0.285 %, VSS 0.312 %, passes (release 1.1: 0.403 to 0.442 / 0.387 to 0.433 %, open)
     - -
     - -
     - -
     - -
     - -
     - -
     - 2026-12-26-release-1.2
   * - release-part-5
     - ``signoff run signoff/sic_part.toml --release`` on part-route-12, lock and record compared: SIGNOFF PASS, 29 passed
     - +28.1
     - 0
     - +3.4 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 53.9 %
     - 2026-12-26-release-1.2
   * - top-route-15
     - top from synthesis to GDS in the clean ``make signoff`` of release 1.2 (8951547), 12 threads, with the partitions' own M7 pattern (39 straps a partition); global route -8.8 ps setup, +10.0 ps hold, no overflow; route ECO 15 setup and 4 hold swaps
     - +10.6 (extraction, after the ECO)
     - 0
     - -0.6 (extraction, flow's merged mode)
     - 0
     - 0
     - 500.2 x 312.6 um die, 28,593 placed cells (phys-report)
     - 2026-12-26-release-1.2
   * - top-signoff-15
     - sign-off of top-route-15 (``--record``): SIGNOFF PASS, 29 passed; top IR VDD 1.84 %, VSS 1.60 %; 13 of 13 steps of ``make signoff`` pass, none open; whole run 4 h 27 min
     - +10.6 (sign-off, routed)
     - 0
     - +1.3 (FF)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-26-release-1.2
   * - release-top-4
     - ``signoff run signoff/muntjac_sic.toml --release`` on top-route-15, lock, record and levels compared: SIGNOFF PASS, 31 passed
     - +10.6
     - 0
     - +1.3 (FF)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-26-release-1.2
   * - part-route-13
     - partition from synthesis to GDS and views for release 1.3 (f122fcd: loader slots a half shared by both banks, 6 a half at one lane), fresh clone, empty build, 8 threads; 4,938 hold buffers after the tree
     - +13.2 (sign-off)
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 53.1 %
     - 2026-12-27-release-1.3
   * - part-signoff-13
     - sign-off of part-route-13 on d87e42d (``--record``): SIGNOFF PASS, 27 passed; new loader survivors 15 and 16 answered outside sign-off
     - +13.2
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 53.1 %
     - 2026-12-27-release-1.3
   * - sic_part_crossings
     - ``ir-crossings-part`` on part-route-13 fed at top-route-16's crossings: VDD 0.292 %, VSS 0.359 %, passes
     - -
     - -
     - -
     - -
     - -
     - -
     - 2026-12-27-release-1.3
   * - top-route-16
     - top from synthesis to GDS on part-route-13's views, 12 threads, clock offsets of top-route-12; global route +16.2 ps setup, +10.0 ps hold after repair, no overflow; flat skew 103.7 ps slow (clock-report fails)
     - +23.5 (sign-off)
     - 0
     - +1.0 (FF)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-27-release-1.3
   * - top-signoff-16
     - sign-off of top-route-16 on d87e42d, stopped after ``gatesim`` failed 22 of 24 (``mbist_reset_read`` could not place its stuck bit in the staging macros of the netlists)
     - -
     - -
     - -
     - -
     - -
     - -
     - 2026-12-27-release-1.3
   * - part-signoff-14
     - sign-off of part-route-13 on 441b762 (``--record``): SIGNOFF PASS, 27 passed; survivors 10, 15, 16 and 101 (mutants 90.0 %)
     - +13.2
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 53.1 %
     - 2026-12-27-release-1.3
   * - top-signoff-17
     - sign-off of top-route-16 on 441b762 (``--record``): SIGNOFF FAIL on ``levels`` alone (no partition record while part-signoff-14 ran), 28 passed, gatesim 24 of 24; top IR VDD 1.51 %, VSS 1.52 %; 10 of 13 steps of ``make signoff`` pass; ``signoff-top`` and ``mbist-power`` fail on the missing record, ``clock-report`` on the skew (103.7 ps)
     - +23.5
     - 0
     - +1.0 (FF)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-27-release-1.3
   * - top-grt-17
     - top rebuilt from its clock tree with the offsets of top-route-16 (612b65b) on a copy of the build, stopped in detailed routing; region means at global route within 449 to 475 ps for a target of 463.5 ps; +10.3 ps setup, +10.0 ps hold after repair, no overflow; detailed routing was later resumed from this global route (top-route-17)
     - +10.3 (flow, global route)
     - -
     - +10.0 (flow)
     - 0
     - not run
     - -
     - 2026-12-27-release-1.3
   * - release-part-6
     - ``signoff run signoff/sic_part.toml --release`` on part-route-13 (f3069d9), lock and record compared: SIGNOFF PASS, 29 passed
     - +13.2
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 53.1 %
     - 2026-12-27-release-1.3
   * - top-route-17
     - top-grt-17's global route through detailed routing (12 threads, 2 h 20 min, 0 violations) and the route ECO: routed -24.7 ps setup, 43 threshold swaps to +21.7 ps. Its first finish (the ECO of 612b65b) failed sign-off's hold at FF by 1.6 ps (top-signoff-19); the finish was redone with the ECO of d28a22a, which reads the constraints again on the routed parasitics and swapped 9 cells for hold (-4.1 to -1.1 ps in the flow's two-corner session)
     - +21.7 (extraction, after the ECO)
     - 0
     - -1.1 (flow, both corners loaded)
     - 0
     - 0
     - 500.2 x 312.6 um die, 28,681 placed cells (phys-report)
     - 2026-12-27-release-1.3
   * - top-signoff-19
     - sign-off of top-route-17's first finish (``--record``), stopped after ``slack`` failed: hold at FF -1.6 ps on one endpoint (``coef_data[1]`` to ``u_staging/word_data[1]``) in ``func``, ``capture`` and ``mbist``; ``bench``, ``gatesim``, ``power``, ``ir`` and 20 other checks had passed. Its steps on that layout passed: flat skew 80.9 / 77.4 ps
     - +21.7
     - 0
     - -1.6 (FF)
     - 0
     - not run
     - 500.2 x 312.6 um die
     - 2026-12-27-release-1.3
   * - slack-eco2
     - ``signoff run signoff/muntjac_sic.toml --only slack`` on top-route-17 after the second finish: 84 of 84 items pass
     - +21.7
     - 0
     - +1.5 (FF)
     - 0
     - not run
     - 500.2 x 312.6 um die
     - 2026-12-27-release-1.3
   * - top-signoff-20
     - sign-off of top-route-17 (``--record``), after part-signoff-14's record: SIGNOFF PASS, 30 passed; top IR VDD 1.64 %, VSS 1.59 %; worst slew 285.6 ps; 13 of 13 steps of ``make signoff`` pass, none open (flat skew 80.9 / 77.4 ps)
     - +21.7
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-27-release-1.3
   * - release-top-5
     - ``signoff run signoff/muntjac_sic.toml --release`` on top-route-17, lock, record and levels compared: SIGNOFF PASS, 31 passed
     - +21.7
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-27-release-1.3
   * - handoff-1.3
     - ``make handoff-files`` on top-route-17 and part-route-13: 38 files, both GDS with a PASS record (``runs/2026-12-27-handoff-manifest-1.3.txt``)
     - -
     - -
     - -
     - -
     - -
     - -
     - 2026-12-27-release-1.3
   * - part-route-14
     - partition from synthesis to GDS and views in one ``make signoff`` of 4523ab2 from a clean checkout with an empty build folder, 8 threads (12:12 to 13:15); final netlist, SDC, views equal to part-route-13's, SPEF and GDS but for header dates
     - +13.2 (sign-off)
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 53.1 %
     - 2026-12-27-release-1.3-signoff
   * - top-route-18
     - top from synthesis to GDS in the same call, on part-route-14's views, route ECO and finish included, 12 threads (13:15 to 16:00, detailed routing 8,138 s, 0 violations); final netlist, SDC, bump map and chains equal to top-route-17's, SPEF and GDS but for header dates
     - +21.7 (sign-off)
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 500.2 x 312.6 um die, 28,681 placed cells (phys-report)
     - 2026-12-27-release-1.3-signoff
   * - part-signoff-15
     - step ``signoff-part`` of the call (``--record``, 3 threads): SIGNOFF PASS, 27 passed, record unchanged; survivors 15, 16 and 101, mutant 10 set aside by sign-off's rule (mutants 93.3 %)
     - +13.2
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 53.1 %
     - 2026-12-27-release-1.3-signoff
   * - top-signoff-21
     - step ``signoff-top`` of the call (``--record``, 8 threads), after part-signoff-15's record: SIGNOFF PASS, 29 passed (lock not applicable in the clone), record unchanged; 13 of 13 steps pass, none open
     - +21.7
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-27-release-1.3-signoff
   * - release-part-7
     - ``signoff run signoff/sic_part.toml --release`` on part-route-14 (1e724d1, 3 threads), lock and record compared: SIGNOFF PASS, 29 passed
     - +13.2
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 103.4 x 274.3 um, 53.1 %
     - 2026-12-27-release-1.3-signoff
   * - release-top-6
     - ``signoff run signoff/muntjac_sic.toml --release`` on top-route-18 (1e724d1, 4 threads), lock, record and levels compared: SIGNOFF PASS, 31 passed
     - +21.7
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 500.2 x 312.6 um die
     - 2026-12-27-release-1.3-signoff
   * - handoff-1.3-clean
     - ``make handoff-files`` on top-route-18 and part-route-14 (5f7e65c): 38 files, both GDS with a PASS record (``runs/2026-12-27-handoff-manifest-1.3-clean.txt``)
     - -
     - -
     - -
     - -
     - -
     - -
     - 2026-12-27-release-1.3-signoff
