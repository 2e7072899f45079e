.. ===========================================================================
.. 2026-12-27-release-1.3.rst  Four RTL mends and their rebuild, release 1.3
.. ===========================================================================

====================================================
Release 1.3: Four RTL Mends and the Rebuild From RTL
====================================================

1 Defects and Mends
===================

Four cases at the block's pins broke a rule of the specification on the
RTL of release 1.2 (31221dc). Each was reproduced by a new test before the
RTL changed, and each mend is in commit f122fcd. The RTL is frozen, so the
change is recorded in the README's RTL-freeze table and the block was built
again from the RTL rather than patched on the routed database: the loader's
new queue changes about 4,000 cells of each partition.

Loader queue at two lanes
  The loader kept one in-order list of 8 beats for both banks, and a half
  of a beat is written only in a cycle in which no pass reads its macro. At
  two lanes pass 1 holds each macro of its bank every other cycle, so the
  beats of the last RB of a symbol drain at half rate, and the first RB of
  the next symbol, into the idle bank, waited behind them. Partition 0
  receives those two RBs back to back whenever a symbol of 4k + 1 RBs is
  followed at once by the next, and the write pointer passed unwritten
  entries. Each half now has its own slots, shared by both banks, freed as
  they are written and allocated lowest first, and each bank keeps its own
  order of them, so one bank's beats never wait behind the other's. With
  beats of both banks waiting the older bank writes first. The depth is 8
  slots a half at two lanes and 6 at one (``LANES`` now reaches the
  loader). The coefficient path was read for the same pattern: its words
  go only into a bank that no pass uses, so no write waits behind a read.

Leakage clear on an invalid bank
  ``sic_seq`` set ``leak_valid`` when a slot took a clear whatever the
  validity of its ``{w, h}`` bank, so after a core reset or an MBIST run
  the first slot, on an invalid bank, took the clear and trained the
  estimate on the stale set or the test patterns, and the next slot with a
  valid bank was enabled with that estimate. A pending clear is now taken
  only by a slot whose bank is valid and stays pending through the others,
  so the slot that enables the output starts from a cleared estimate.

Ring status after a ring reset
  The three status bits cross into the ring domain through a two-stage
  synchronizer that the ring's own reset cleared, so for two ``ring_clk``
  edges after the ring left reset a load showed zeros. The synchronizer is
  no longer reset, like the TAP's synchronizers of ``BUSY`` and ``DONE``.
  The other synchronizers with a reset carry handshakes that a reset must
  clear.

MBIST result under a core reset
  The collars and the partition's output registers cleared the fail flags
  and addresses on ``rst_n`` while the TAP, two ``tap_tck`` edges behind,
  could still show ``DONE``, so a failed run could read as passed. The
  flags and addresses are now kept through ``rst_n`` and cleared only when
  the next run starts its march, after ``DONE`` has fallen. The reason of
  the MBIST crossing in ``signoff/muntjac_sic.toml`` was restated to match.

The comment above the admission count in ``sic_seq`` now says "passes not
yet started", as specification section 4.2 does.

2 Tests
=======

Each test was written from the specification and the cases at the pins,
run on a copy of 31221dc, where it fails, and on f122fcd, where it passes.

==============================  ===============================================  ==========================================
Test                            Before (31221dc)                                 After (f122fcd)
==============================  ===============================================  ==========================================
``make part-bench``             ``queue_no_overflow`` fires at cycle 403, six    18 of 18 runs pass at LANES 1 and 2, every
                                beats into symbol C, at two lanes; 7 of 8        output bit exact against the model
                                random seeds fire it too
``make loader-stress``          not run (it reads the new queue's slots); a      4 seeds a lane count pass: at most 7 of 8
                                copy with 7 slots at two lanes fails on the      slots a half at two lanes, 4 of 6 at one
                                queue's assertion
``+test=leak_invalid``          S2 differs from the model in 48 of 48 beats,     S2 matches the model in all three
                                and between the variants                         variants
``+test=ring_status_reset``     loads on edges 3 and 4 read SMP_ERR,             loads on edges 3 to 6 read all three bits
                                BIST_DIRTY and CFG_ERR as 0
``+test=mbist_reset_read``      every reset lead from 17 to 80 ns captures       DONE 1 with FAIL and the memory's bit, or
                                DONE 1 over cleared flags (status and            the address, at every lead
                                addresses)
==============================  ===============================================  ==========================================

Two lines of the failures on 31221dc:

::

   FAIL LANES 2 loader_burst seed 1: [403000] %Error: sic_loader.sv:125: Assertion failed in sic_part_tb.dut.loader.queue_no_overflow
   ERROR: mbist_reset_read status, memory 20, rst_n 17.0 ns before capture: captured BUSY 0 DONE 1 FAIL 0 MEM_FAIL 0...0, expected DONE 1 FAIL 1

Sign-off accepts at most 12 bench runs, so the three top tests run chained
onto existing runs (``+test=coef_rules,leak_invalid``,
``+test=resets,ring_status_reset``, ``+test=mbist_stuck,mbist_reset_read``).
The twelve existing runs pass on f122fcd (Verilator with sign-off's bench
options, before the new tests were added), and so do ``reset-xsim``,
``lanes-check``, ``check-bound`` and ``mutant-proofs``.

3 Runs
======

The build ran in a fresh clone with an empty build folder, at the pinned
thread counts (partition 8, top 12, sign-off 3 for the partition and 8 for
the top), on 2026-12-27. The flow, RTL and constraints are those of f122fcd;
the clone was at f122fcd for the partition's flow and was brought to
d87e42d, which adds the tests, before the partition's sign-off and the
top's flow began, and to 441b762 for the second sign-off runs (section 4). The commits between them change no flow, constraint or
RTL file, and the stages follow content, so the steps of ``make signoff``
were run as its two branches (``make signoff-part-branch`` and ``make
signoff-top-branch`` after ``make part-views``) rather than in one call.

====================  ===============================================================
Run                   What it is
====================  ===============================================================
part-route-13         ``sic_part`` from synthesis to GDS and its views
                      (``make part-views``, 00:03 to 01:15)
top-route-16          ``muntjac_sic`` from synthesis to GDS on part-route-13's
                      views (from 01:22, detailed routing 01:45 to 03:35)
part-signoff-13       ``signoff run signoff/sic_part.toml --record`` (step
                      ``signoff-part``, 02:10 to 03:16)
top-signoff-16        ``signoff run signoff/muntjac_sic.toml --record`` (step
                      ``signoff-top``)
sic_part_crossings    ``signoff run signoff/sic_part_crossings.toml --only power,ir``
                      (step ``ir-crossings-part``)
top-signoff-16        ``signoff run signoff/muntjac_sic.toml --record`` on d87e42d,
                      stopped after ``gatesim`` failed (section 4)
part-signoff-14       the partition's sign-off again, on 441b762 (04:02 to 05:20)
top-signoff-17        the top's sign-off again, on 441b762 (04:02 to 04:55, ``levels`` failed, section 4)
top-grt-17            the top from its clock tree with the offsets of top-route-16,
                      on a copy of the build, stopped in detailed routing
release-part-6        ``signoff run signoff/sic_part.toml --release`` on
                      part-route-13 (f3069d9)
top-route-17          top-grt-17's global route through detailed routing and the
                      route ECO, then fill and finish again with the ECO of d28a22a
top-signoff-19        the top's sign-off of top-route-17's first finish, stopped
                      after ``slack`` failed (section 7)
top-signoff-20        the top's sign-off of top-route-17 (``--record``) and the
                      top's ten steps of ``make signoff``
release-top-5         ``signoff run signoff/muntjac_sic.toml --release`` on
                      top-route-17
handoff-1.3           ``make handoff-files`` on top-route-17 and part-route-13
====================  ===============================================================

A first release run of the partition (``--release``) was started on
part-route-13 and stopped when the bench changed; release-part-6 ran on
the final bench. The top's other steps (``flat-timing``,
``clock-report``, ``phys-report``, ``chain-check``, ``scan-shift-top``,
``mbist-netlist``, ``reset-xsim``, ``crossings-check``) read only the
layouts and ran once, on d87e42d; ``mbist-power`` ran again after the second
sign-off runs, whose power it reads.

4 Sign-off
==========

The first sign-off of the top, top-signoff-16, failed one item: ``gatesim``
passed 22 of 24, both failures in ``+test=mbist_stuck,mbist_reset_read`` on
the synthesized and the final netlist:

::

   fail synth/test=mbist_stuck,mbist_reset_read: fails from seed1, seed2, seed3, ones: BENCH FAIL
   ERROR: mbist_reset_read status, memory 20, rst_n 17.0 ns before capture: no memory model matched u_staging.g_macro[0].u_sram.macro

Sign-off's gate-level harness writes the flattened top's staging macros as
``u_u_staging.g_macro[N].u_sram.macro`` (its ``flat.sv``), and the fault
package drops only one leading ``u_``, so the stuck bit of memories 20 and
21 never took effect. On the RTL and in the partition's sign-off, where the
staging macros are RTL, the test passed. Commit 441b762 names the staging
macros from their generate block on (``g_macro[N].u_sram.macro``), which
only they end in. top-signoff-16 was stopped after that item, and both
levels were signed off again on 441b762 (part-signoff-14, top-signoff-17),
so that both use the same bench.

The partition's first sign-off, part-signoff-13, on d87e42d, passed (27
passed), and so did part-signoff-14 on 441b762 (27 passed). Their figures
are the same but for the bench's run times and the mutants that sign-off
drew (section 6).

top-signoff-17 passed 28 checks, ``gatesim`` 24 of 24 among them, and
failed ``levels``:

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail sic_part: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL muntjac_sic (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, faults, record

It ran beside part-signoff-14, whose start had cleared the partition's
record of part-signoff-13, and ended before part-signoff-14 wrote its own.
For the same reason its power check counted the partitions by their
Liberty views, which carry no power (19.18 mW for the block, against
245.62 mW in release 1.2), and ``mbist-power``, which reads both levels'
reports, stopped (``cannot read build/signoff/muntjac_sic/report.json``,
after its partition and top MBIST runs of 45.78 and 17.09 mW). In ``make
signoff`` the top's sign-off runs after the partition's has recorded. A
third run of the top's sign-off (top-signoff-18) was started at 04:57,
after part-signoff-14's record had been cleared and before it was
written again. It ended unfinished with that session and judged nothing.
The top was signed off on its rebuilt layout instead (sections 7 and 8).

5 Figures
=========

``scripts/signoff_summary.sh`` over the 13 steps once the sign-off runs of
441b762 and the ``mbist-power`` step after them had finished:

::

  step                 result  seconds
  signoff-part         PASS       4572
  scan-shift-part      PASS        209
  ir-crossings-part    PASS        853
  signoff-top          FAIL       3170
  mbist-power          FAIL        787
  flat-timing          PASS        269
  clock-report         FAIL        164
  phys-report          PASS          5
  chain-check          PASS          1
  scan-shift-top       PASS        791
  mbist-netlist        PASS       1691
  reset-xsim           PASS         45
  crossings-check      PASS          5
  signoff sic_part: PASS
  3 of 13 steps failed, 0 open on the pending list

Release 1.2 (part-signoff-12, top-signoff-15, top-route-15) against
release 1.3:

========================================  =====================  =====================
Figure                                    Release 1.2            Release 1.3
========================================  =====================  =====================
Partition synthesized / placed cells      53,345 / 57,402        51,792 / 55,125
Loader cells / flops (synthesis)          5,568 / 1,702          4,058 / 1,483
Partition utilization                     53.91 %                53.06 %
Partition setup SS / TT / FF              +28.1 / +252.1 /       +13.2 / +251.5 /
                                          +313.7 ps              +315.7 ps
Partition hold SS / TT / FF               +19.5 / +11.9 / +3.4   +31.2 / +18.9 / +2.3
                                          ps                     ps
Partition mean insertion, slow / fast     275.7 / 176.8 ps       247.6 / 160.8 ps
Partition hold buffers after the tree     5,362                  4,938
Partition drop, pins fed whole            0.285 / 0.294 %        0.292 / 0.345 %
Partition drop at the crossings           0.285 / 0.312 %        0.292 / 0.359 %
Partition power, workload                 56.55 mW               56.82 mW
Partition mutants, all / control          100 / 95 %             90.0 / 95 %
Top setup SS / TT / FF                    +10.6 / +126.9 /       +23.5 / +264.0 /
                                          +183.1 ps              +393.1 ps
Top hold SS / TT / FF                     +18.3 / +8.2 / +1.3    +20.7 / +13.3 / +1.0
                                          ps                     ps
Top port skew of ``clk``, SS / TT / FF    22.9 / 20.9 / 29.3 ps  23.6 / 23.5 / 22.8 ps
Top clock-pin slew, TT                    55.3 ps                52.8 ps
Top drop, VDD / VSS                       1.84 / 1.60 %          1.51 / 1.52 %
Flat setup slow / hold fast               +16.1 / +1.3 ps        +11.2 / +2.9 ps
Flat insertion, slow / fast               528.5 / 332.7 ps       512.2 / 333.2 ps
Flat skew, slow / fast                    91.0 / 65.6 ps         103.7 / 90.6 ps
Power, block, workload                    245.62 mW              not compared
                                                                 (section 4)
Scan chains, partition / top              2,120 to 2,121 /       2,065 to 2,066 /
                                          2,576 to 2,577         2,521 to 2,522
MBIST whole sequence, netlist             18,440 cycles          18,440 cycles
========================================  =====================  =====================

The partition is 1,510 cells smaller in its loader, and its clock tree
shorter: its mean insertion fell by 28 ps at the slow corner. The top's
register regions were balanced with the clock offsets that
``scripts/clock_correlation.sh`` measured on top-route-12, which add
between -2.8 and -46.7 ps from the global-route estimate to the routed
arrival of each region. Measured on top-route-16 the same offsets are
-24.6 to -56.0 ps (the partitions' region +6.8 ps), so the top's regions
ended about 24 ps ahead of the partitions' sinks after routing:

::

   clk pin to top sinks                      7167     424.1     449.9     490.9
   clk pin to every flop and macro          40235     424.1     469.3     512.2        595
   skew over flops and macros               40235         -         -     103.7        100  FAIL
   latest sink       512.2 ps  g_part[0].u_part/datapath/update_c[66]$_DFFE_PP_/CLK
   earliest sink     408.6 ps  u_merge/g_part[2].g_pair[15].low_word[6]$_DFF_P_/CLK
   mean of partition sinks 473.5 ps, of top sinks 449.9 ps

The offsets of top-route-16 are committed as
``flow/muntjac_sic/clock_route_offsets.tcl`` (612b65b). A rebuild of the
top from its clock tree with them (top-grt-17, on a copy of the build)
balanced the regions at global routing to routed means of 448.9 to 474.6
ps for a target of 463.5 ps (the partitions' region), where top-route-16's
regions, read routed, lay at 435.4 to 463.4 ps. It ended global routing at
+10.3 ps setup and +10.0 ps hold after repair, without overflow, and was
stopped in detailed routing to free the machine for the second sign-off
runs, so whether it closes the skew is not known.

6 Mutants
=========

Sign-off's mutant check passes at both levels (partition 90.0 % of all
and 95 % of the control mutants in part-signoff-14, top 96.7 % and 95 %).
The partition lists four survivors, of which three are new:

::

   survivor 10 (all): rtl/sic_update.sv:52: datapath.u_update.start stuck at 1 as the condition of 'if (start) begin', in the logic of datapath.u_update.upd_tag
   survivor 15 (all): rtl/sic_clock_gate.sv:12: loader.half[0].slot[5].gate.enable stuck at 1 at pin ENA of loader.half[0].slot[5].gate.gate
   survivor 16 (all): rtl/sic_loader.sv:165: 'busy[h][i] & ~slot_free[i]' stuck at 0 in '(busy[h][i] & ~slot_free[i]) | slot_write[i]', in the logic of loader.busy
   survivor 101 (control): rtl/sic_update.sv:52: datapath.u_update.start inverted as the condition of 'if (start) begin', in the logic of datapath.u_update.factor

Each was applied by hand to a copy of the RTL and run through the
project's own loader checks:

- 16 frees a slot one cycle after it is written, so a waiting beat is
  overwritten. ``make part-bench`` fails in all 18 runs at both lane
  counts (for example ``output 0 (symbol 0, local subcarrier 0)`` at one
  lane), and ``make loader-stress`` in every seed at both lane counts.
  The block's bench never holds more than one beat in a half of the
  loader, so it does not see the mutant.
- 15 keeps the clock of slot 5 of half 0 running, so the slot takes every
  beat. Both checks fail at two lanes. At one lane all runs pass: slot 5
  (the sixth) is never taken under the partition's input rules, where
  ``make loader-stress`` takes at most 4 of 6. The mutant is equivalent at
  the built lane count in every run made, which is not a proof.
- 10 loads the update unit's tag in every cycle instead of only at its
  start, so the write-back takes the tag held 10 cycles after the start.
  The next RB's tag is loaded at least one RB after the last cycle of the
  RB before: 16 cycles after the write-back at one lane, 2 cycles before
  it at two. ``make mutant-proofs`` proves it equivalent at one lane
  (``scripts/tag_mutant_proof.sh``, 5 s; its broken variant, six
  subcarriers an RB, fails). At two lanes the update is written to the
  next RB and the pass waits for ever; ``make part-bench`` now fails a
  run on a wait for ``seq_done`` of more than 960 + 40 RB times (9 of 9
  two-lane runs on a mutated copy, ``no seq_done for 1920 cycles with 3
  passes in flight``; 18 of 18 pass on the RTL, longest wait 974 cycles at
  one lane and 887 at two).
- For 15, ``scripts/loader_slot_proof.sh`` drives the loader alone under
  the partition's input rules beside a model of the reads of a pass. Its
  bounded run holds for 20 cycles from reset (152 s), short of the 48
  cycles that four busy slots need; its induction fails from a state that
  reset does not reach, and its broken variant was not seen to fail. It
  ends FAIL and stays out of ``make mutant-proofs``.
- 101 is proved equivalent at one lane by ``make mutant-proofs``, as in
  release 1.2.

The top's survivors are 20, caught by ``make check-bound``, and 103, the hold-off decrement that release 1.2 listed as 101, proved by ``make mutant-proofs``.


7 Top Rebuild
=============

top-route-16 missed the flat skew of ``clk`` at the slow corner by 3.7 ps
(section 5). The top's regions are balanced at global routing against
their routed arrival, by the offsets of
``flow/muntjac_sic/clock_route_offsets.tcl``, and these had been measured
on top-route-12. Measured again on top-route-16 (612b65b), they take the
top's sinks to the partitions' mean. The top was rebuilt from its clock
tree on a copy of the build, which keeps part-route-13 and its views:
top-grt-17 reached global routing in the last session, and top-route-17
continued from its global route (detailed routing 2 h 20 min at 12
threads, 0 violations). The clock report of top-route-17:

::

  clk pin to top sinks                      7167     447.3     472.6     505.6
  clk pin to every flop and macro          40235     446.3     472.9     511.3        595
  skew over flops and macros               40235         -         -      80.9        100
  latest sink       511.3 ps  g_part[0].u_part/datapath/update_c[66]$_DFFE_PP_/CLK
  earliest sink     430.4 ps  g_part[2].u_part/coef_ctrl/staging[0].data[48]$_DFF_P_/CLK
  mean of partition sinks 473.0 ps, of top sinks 472.6 ps

The route ECO took the routed setup from -24.7 ps (TNS -270.2 ps) to
+21.7 ps in 43 threshold swaps over three rounds. Its first finish read
hold at +3.0 ps, and sign-off of that layout (top-signoff-19) failed one
endpoint at FF:

::

   fail hold/func/FF: -0.001553 ns (at least 0), coef_data[1] to u_staging/word_data[1]$_DFF_P_/D; 1 of 16420 endpoints miss, by 0.001553 ns in all

The coefficient inputs are budgeted against the register nearest the mean
arrival of ``clk``, and their capture registers lie in the west region,
whose clock arrives 48 ps after sign-off's reference register at FF (313.1
against 264.8 ps). In the ECO the reference register was still the one
chosen after the clock tree, so the path read at least 6 ps better than at
sign-off. A probe with the constraints read again on the routed
parasitics, both corners loaded, chose a register 15 ps earlier at FF
than sign-off's (249.7 ps), read -13.3 ps there and found 7 coefficient
inputs under 0. The ECO now reads the constraints again after
its extraction and repairs hold up to ``ECO_HOLD_MARGIN`` (6 ps) as well
as misses (4532508, d28a22a). Only the ECO's stamp changed, so fill and
finish were redone on the same routed database:

::

   eco_route: before the hold swaps: setup 21.7 ps (TNS 0.0 ps), hold -4.1 ps
   eco_route: hold round 0, 9 swaps (9 in all), 9 endpoints under the hold margin: setup 21.7 ps (TNS 0.0 ps), hold -1.1 ps
   eco_route: no slower twin with setup room left on the paths to 5 endpoints under the hold margin

Six of the nine swaps are the input buffers of coefficient ports (BUFx2
LVT to RVT). Sign-off then read +1.5 ps of hold at FF on the same path
(slack-eco2, ``--only slack``, and top-signoff-20). No further stage on it
has a slower twin, so a larger margin there needs a buffer, which the
route ECO does not insert.

The top before and after, at sign-off (top-signoff-17 and the steps of
top-route-16, against top-signoff-20 and the steps of top-route-17):

==========================================  =====================  =====================
Figure                                      top-route-16           top-route-17
==========================================  =====================  =====================
Flat skew, slow / fast                      103.7 / 90.6 ps        80.9 / 77.4 ps
Flat insertion, slow / fast                 512.2 / 333.2 ps       511.3 / 332.4 ps
Mean of top sinks / partition sinks, slow   449.9 / 473.5 ps       472.6 / 473.0 ps
Top setup SS / TT / FF                      +23.5 / +264.0 /       +21.7 / +155.9 /
                                            +393.1 ps              +206.2 ps
Top hold SS / TT / FF                       +20.7 / +13.3 / +1.0   +22.3 / +13.0 / +1.5
                                            ps                     ps
Top port skew of ``clk``, SS / TT / FF      23.6 / 23.5 / 22.8 ps  24.5 / 24.5 / 23.0 ps
Top clock-pin slew, TT                      52.8 ps                54.2 ps
Top worst slew, SS                          319.8 ps               285.6 ps
Top drop, VDD / VSS                         1.51 / 1.52 %          1.64 / 1.59 %
Flat setup slow / hold fast                 +11.2 / +2.9 ps        +13.2 / +2.9 ps
SLVT share of the top, by count             1.2 %                  1.3 %
Power, block, workload                      not compared           246.50 mW
==========================================  =====================  =====================

The setup slack at TT and FF fell by 108 and 187 ps, which was not
traced. The worst path at SS runs from a partition's ``bist_fail`` output
to the TAP's data register.

8 Sign-off
==========

With the partition's record of part-signoff-14 in place, top-signoff-20
passed every check:

::

   SIGNOFF PASS muntjac_sic: 30 passed; not applicable: frozen, antenna, faults, record

The steps of ``make signoff`` on top-route-17, after it
(``scripts/signoff_summary.sh``; the partition's three are those of
section 5):

::

  step                 result  seconds
  signoff-part         PASS       4572
  scan-shift-part      PASS        209
  ir-crossings-part    PASS        853
  signoff-top          PASS       3265
  mbist-power          PASS       1064
  flat-timing          PASS        335
  clock-report         PASS        231
  phys-report          PASS          5
  chain-check          PASS          1
  scan-shift-top       PASS        835
  mbist-netlist        PASS       1727
  reset-xsim           PASS         41
  crossings-check      PASS          5
  signoff sic_part: PASS
  signoff muntjac_sic: PASS
  0 of 13 steps failed, 0 open on the pending list

``mbist-power`` compares the MBIST run with the workload: each partition
45.78 against 56.82 mW (0.806), the block 244.40 against 246.50 mW as the
top counts it (0.991), and 200.26 mW with the partitions at their MBIST
power. The hand-off (handoff-1.3) wrote 38 files, and its manifest, kept
as ``runs/2026-12-27-handoff-manifest-1.3.txt``, finds a PASS record of
each level on the GDS that it hands over.

release-part-6 ended ``SIGNOFF PASS sic_part: 29 passed`` and
release-top-5 ``SIGNOFF PASS muntjac_sic: 31 passed``.

9 Still Open
============

- The partition's mutant 15 survives as an unproved equivalent at one
  lane (section 6).
- The partition's input rules do not say that a pass-1 command must follow
  its symbol's ``ld_start``, which the loader's ``ready_count`` needs for
  two cycles. The top keeps six (``ISSUE_DELAY``), so the block is not
  affected.
- Narrow margins: hold at FF +1.5 ps at the top, +2.9 ps in flat timing
  and +2.3 ps in the partition.
- The partition's unit table in the specification (section 4.8) keeps
  release 1.2's counts but for the loader and the totals.
- The layouts of release 1.3 were not built by one ``make signoff`` from a
  clean checkout: the top was rebuilt from its clock tree and its finish
  redone on a copy of the build, and the steps ran by branch.
