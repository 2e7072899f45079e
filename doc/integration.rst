.. ===========================================================================
.. integration.rst  Muntjac-SIC integration notes for the chip team
.. ===========================================================================

===============================
Muntjac-SIC Integration Notes
===============================

1 Block
=======

Muntjac-SIC is a hard block that cancels the residual self-interference of
four receive ports after the first-stage canceller and delivers the combined,
equalized subcarriers to the demapper. The SoC holds one instance per carrier,
two in all. The block is built in ASAP7 for a core clock of 1.0 GHz at SS
(0.63 V, 100 C) with ``LANES`` 1, so a full symbol of three passes takes
2,880 core cycles. Its ports, registers and TAP instructions are given in the
Muntjac-SIC Interface Specification, and its behaviour and physical plan in
the Muntjac-SIC Specification.

The figures of these notes come from the layouts of release 1.3,
top-route-18 (top) and part-route-14 (partition), and from their sign-off
runs, top-signoff-21 and part-signoff-15. All four come from one ``make
signoff`` of commit 4523ab2 in a clean checkout with an empty build folder,
which built both levels from the RTL, ECOs included, gave SIGNOFF PASS at
both levels and passed every project check. Release 1.3 is signed off by
that run. The release runs release-part-7 and release-top-6 judged the same
layouts. The hand-off views are those of release 1.3, and the behaviour
described here is that of release 1.3's RTL. Figures that rest on the
abstract SRAM models, whose timing is characterized at TT only and which
carry no power data, are marked as estimates.

The block outline and its physical rules are given below.

=========================  ==================================================  ==============
Item                       Value                                               Run
=========================  ==================================================  ==============
Outline                    500.192 x 312.620 um, 1.600:1                       top-route-18
Partition outline          103.356 x 274.320 um, four copies unrotated (R0)    part-route-14
Signal routing             M1 to M7, SoC signals must not cross the block
Supply                     One domain, M8 and M9 mesh under the bumps
Pins                       Samples and coefficients west, output east,
                           clocks, resets, ring, TAP and scan south
Cells                      28,681 placed at the top, 55,125 in each partition  top-route-18,
                                                                               part-route-14
=========================  ==================================================  ==============

2 Hand-off Views
================

``make handoff`` builds the views below into ``build/handoff/LEVEL/`` for the
top (``muntjac_sic``) and the partition (``sic_part``), from the layouts that
the flow has built, and writes ``build/handoff/MANIFEST`` with the size,
SHA-1, contents and run of every file. The flow rebuilds a level only where
its inputs have changed.

============================  =================================================================
File                          Contents
============================  =================================================================
``LEVEL.gds``                 Layout, the top with the four partitions merged
``LEVEL.lef``                 Abstract with outline, signal and supply pins and obstructions
``LEVEL_CORNER.lib``          Timing model at ``slow``, ``typical`` and ``fast``, mode ``func``
``LEVEL_shift_CORNER.lib``    Timing model at the same corners, mode ``shift``
``LEVEL.v``                   Final netlist with scan, the top with the partitions as cells
``LEVEL.spef``                Parasitics of the level's own routing
``LEVEL_MODE.sdc``            Constraints of ``func``, ``shift``, ``capture`` and ``mbist``
``LEVEL.chains.txt``          Chain description (section 9)
``LEVEL_latency_CORNER.tcl``  Mean clock insertion of the level's registers
``LEVEL_stub.v``              Port stub of the block for synthesis at the level above
============================  =================================================================

Each timing model is written in an OpenROAD session of its own, with its
corner alone loaded, from the routed database and its SPEF and from the
constraints without driving cells. The models of the top cover the whole
block, the partitions included. Their arcs count from the ``clk`` pin, so
they include the block's own clock insertion. Mode ``func`` holds
``scan_en`` and ``test_mode`` at 0, so its models give them no arcs, while
``scan_in`` and ``scan_out`` carry the arcs of the first and last cells of
each chain at the 1.0 GHz clock. The models of mode ``shift`` hold
``test_mode`` at 1 and time ``scan_en``, ``scan_in`` and ``scan_out`` at the
10 ns shift clock. Capture has no model of its own and is closed on the
netlists (section 5).

The input arcs are scalars, computed with the inputs driven by an ideal
edge. Every data input of a view therefore carries a ``max_transition`` of
320 ps, the cells' own limit, and the level above must drive each input
within it. The top is built so on its partitions' views: driven at up to
718 ps, partition inputs had read up to 221 ps better through the views than
flat (top-route-9; run record "Partition Input Slew and the Clean make
signoff", section 2).

The output arcs are tables over the load from 1.44 to 92.16 fF, because
every output is driven by a ``BUFx2_ASAP7_75t_L`` that drives the pin alone,
and no path inside the block sees the load outside. Every output carries a
``max_capacitance`` of 92.16 fF, the last point of its tables and the
buffer's own limit. The constant index bits ``out_data[32]`` and
``out_data[74]`` come from tie cells and have no arcs, so they are limited
to the 10 fF that sign-off loaded them with. The hand-off of release 1.0
was written before these limits and the ``shift`` models. Those of releases
1.1 to 1.3 carry both.

The platform's extraction rules hold one process corner, so each level has
one SPEF, and the slow, typical and fast analyses all read that same file.
The MANIFEST says so too, and its generator stops if the rules ever hold more
than one corner.

The constraints of each mode are resolved by ``write_sdc``. The source
constraints are read with the mode selected, on the routed database with its
SPEF and all three corners loaded, and written out again. The written files
stand alone. The port budgets carry the reference register that the source
picks at the mean clock arrival (section 5), and the driving cells and loads
are those that the block was signed off with. The chip team replaces them by
its own environment.

3 Clocks
========

The three clocks are mutually asynchronous. Their pins and sources are
listed below.

==============  ===========  ====================  ==================================================
Pin             Frequency    Source                Notes
==============  ===========  ====================  ==================================================
``clk``         1.0 GHz      SoC core clock        Also clocks the canceller and the demapper
``ring_clk``    100 MHz      Register ring master  In phase with ``clk`` in shift mode
``tap_tck``     25 MHz       Chip TAP              May be stopped in mission mode
==============  ===========  ====================  ==================================================

The insertion delay of ``clk`` from the block pin is given below, at nominal
delays from the flat clock report of top-route-18 (step ``clock-report``).
The limits are those of the specification.

==================================  ============================  ============================  ==========
Segment                             Slow min / mean / max (ps)    Fast min / mean / max (ps)    Limit (ps)
==================================  ============================  ============================  ==========
Pin to a partition's ``clk`` pin    225.5 / 232.3 / 240.0         147.2 / 152.7 / 159.0
Partition ``clk`` to its sinks      220.7 / 240.8 / 271.3         134.7 / 147.9 / 173.5         350
Pin to top flops and memories       447.3 / 472.6 / 505.6         262.2 / 285.8 / 314.8
Pin to the 22 memory clock pins     466.1 / 482.1 / 496.3         292.1 / 305.1 / 318.0
Pin to every flop and memory        446.3 / 472.9 / 511.3         262.2 / 298.0 / 332.4         595
Skew over flops and memories        80.9                          77.4                          100
Pin to the 16 lockup latches        205.5 / 212.2 / 219.9         127.5 / 132.9 / 139.2
==================================  ============================  ============================  ==========

The skew over the whole block meets its limit, 19.1 ps inside it at the
slow corner. At that corner the partitions' sinks arrive 0.4 ps after the
top's on average (473.0 against 472.6 ps). The skew is the latest late
arrival, at a register of partition 0 (511.3 ps), less the earliest early
arrival, at a coefficient register of partition 2 (430.4 ps), while the
table gives late arrivals. The partitions take their clock between 225.5 ps
(partition 2) and 240.0 ps (partition 0), and each partition spreads its
own sinks over at most 50.6 ps.
The skew at the port registers of ``clk``, which the neighbours see, is
24.5 ps at SS, 24.5 ps at TT and 23.0 ps at FF (top-signoff-21). At every
corner it is set by a register of the coefficient staging (``u_staging``),
which takes its clock after the mean.

The samples from the first-stage canceller and the output to the demapper
cross without synchronizers, so the trees of those blocks must be built to
the same numbers. Their launching and capturing flops must arrive at the
mean arrival of the block's own registers, which is the reference of every
port budget, within the skew of 100 ps. That mean arrival is given below
(top-signoff-21, mode ``func``, midway between early and late arrival).

==============  ==========  ==========  ==========
Clock           SS (ps)     TT (ps)     FF (ps)
==============  ==========  ==========  ==========
``clk``         465.0       348.8       281.9
``ring_clk``    118.3       84.5        66.7
``tap_tck``     243.4       195.9       169.3
==============  ==========  ==========  ==========

The latency files of the hand-off give the same mean for ``clk`` from the
flow's own extraction, which reads up to 14.5 ps lower (450.5, 339.8 and
275.7 ps at SS, TT and FF for top-route-18).

4 Resets
========

Each domain has its own active-low reset. Assertion may be asynchronous.
``rst_n`` and ``ring_rst_n`` pass two-stage synchronizers, so their clocks
must run for the minimum lengths below. ``tap_trst_n`` clears the TAP
asynchronously and works with ``tap_tck`` stopped. The lengths and effects
are those of the specification, section 5.3.

==============  =========================  ================================================================
Reset           Minimum length             Effect alone
==============  =========================  ================================================================
``rst_n``       16 ``clk`` cycles          Core and partitions idle, traffic in flight dropped, both
                                           coefficient banks and the leakage estimate invalid, MBIST aborted
                                           and ``DONE`` cleared, so that the MBIST status and failing
                                           addresses read as zero
``ring_rst_n``  4 ``ring_clk`` cycles      Ring and shadow back to their defaults, applied values and the
                                           core's status bits kept
``tap_trst_n``  10 ns                      TAP in Test-Logic-Reset, MBIST start cleared
==============  =========================  ================================================================

No port accepts a transfer while the logic behind it is in reset. After
``rst_n`` the core fetches a full copy of the ring, and ``smp_ready`` and
``coef_ready`` stay low until it has arrived. The ring ignores
``ring_update`` and ``ring_shift`` for two ``ring_clk`` cycles after
``ring_rst_n`` rises, and a status load from the third rising ``ring_clk``
edge on shows the core's status bits. In mission mode ``tap_trst_n`` can be
held low, which keeps the TAP in Test-Logic-Reset and the MBIST start
cleared.

5 Port Timing
=============

Each port budget is the delay that the neighbouring logic may spend between
its own register and the block pin, in either direction, counted from the
mean clock arrival of section 3. The block meets the rest of the period. In
the sign-off constraints every input is driven by a ``BUFx4_ASAP7_75t_R``
and every output drives 10 fF, with 30 ps of setup and 8 ps of hold
uncertainty and 5 % derating. The budgets of each interface are listed
below.

==============  ==========================================  ============  =============  ===========
Interface       Ports                                       Clock         Max            Min
==============  ==========================================  ============  =============  ===========
Samples         ``smp_valid``, ``smp_data``, ``smp_last``,  ``clk``       400 ps         0
                ``smp_slot``, ``smp_ready``
Coefficients    ``coef_valid``, ``coef_data``,              ``clk``       450 ps         0
                ``coef_addr``, ``coef_last``,
                ``coef_ready``
Output          ``out_valid``, ``out_data``, ``out_last``,  ``clk``       500 ps         0
                ``out_ready``
Scan            ``test_mode``, ``scan_en``, ``scan_in``,    ``clk``       40 % of the    0
                ``scan_out``                                              period
Ring            ``ring_din``, ``ring_shift``,               ``ring_clk``  4 ns           0
                ``ring_update``, ``ring_dout``
TAP             ``tap_tms``, ``tap_tdi``, ``tap_tdo``       ``tap_tck``   16 ns          0
==============  ==========================================  ============  =============  ===========

In mode ``shift`` the core clock period is 10 ns, and every ``clk`` port
takes 40 % of it (4 ns). ``tap_tdo`` is launched on the falling edge of
``tap_tck`` and taken on the next rising edge. The resets carry no budget.
Every path from a reset pin is bounded to 1.0 ns, with no hold relation.

The samples, coefficients and output cross to the first-stage canceller and
the demapper without synchronizers. At each of these ports sign-off assumed
a minimum delay of 0 outside the block, counted from the reference of
section 3, and took the 8 ps of hold uncertainty on the block's side. The
reference is the mean arrival of the block's registers, 465.0, 348.8 and
281.9 ps after the ``clk`` pin at SS, TT and FF. A neighbour must therefore
meet the hold requirement below, where ``t`` is the clock arrival of its own
register after that reference (negative when earlier), and ``t`` may lie
anywhere within the skew of 100 ps.

=============================================  ===========  ==================================================
Ports                                          Neighbour    Hold requirement outside the block
=============================================  ===========  ==================================================
``smp_valid``, ``smp_data``, ``smp_last``,     Launches     Minimum delay from its register's clock pin to
``smp_slot``, ``coef_valid``, ``coef_data``,                the block pin of at least ``-t``, which is 100 ps
``coef_addr``, ``coef_last``, ``out_ready``                 at ``t`` = -100 ps
``smp_ready``, ``coef_ready``, ``out_valid``,  Captures     Minimum delay from the block pin to its register's
``out_data``, ``out_last``                                  D pin of at least its hold time plus ``t``, which
                                                            is the hold time plus 100 ps at ``t`` = +100 ps
=============================================  ===========  ==================================================

The block's ports and the boundaries between the top and its partitions
were closed flat, on the final netlists of both levels with their SPEF, by
the sign-off step ``flat-timing`` (worst setup +13.2 ps at SS and hold
+2.9 ps at FF, top-route-18 and part-route-14). The narrowest hold at the
block's pins is +1.5 ps at FF, from ``coef_data[1]`` into the coefficient
staging (``u_staging``) in the top's sign-off (top-signoff-21). The chip team
should time the block's boundary the same way, from the netlists and SPEF of
both levels (section 2). The Liberty views hold only within the port limits
below.

=======================================  ===================  =============================================
Ports                                    Limit in the views   Basis
=======================================  ===================  =============================================
Data inputs                              320 ps transition    Cells' own limit, arcs from an ideal edge
Outputs with arcs                        92.16 fF load        Last load point of the arcs, port buffer limit
``out_data[32]``, ``out_data[74]``       10 fF load           Load at sign-off, no arcs
``clk``, ``ring_clk``, ``tap_tck``       None                 Clock tree of the block
=======================================  ===================  =============================================

At the top of release 1.0 the partition outputs drove at most 29.19 fF
(``eq_data[19]`` of partition 2, top-route-12 with its SPEF, SS). That
reading was not repeated on the later layouts. Sign-off of the top reads the
partitions flat, so its capacitance check holds each partition's output
buffer to the cell's own limit, which is the views' limit: 0 pins over at
every corner in top-signoff-21.

6 Neighbouring Blocks
=====================

The first-stage canceller sends one subcarrier a beat in ascending order,
with ``smp_slot`` on the first beat of a slot and ``smp_last`` on the last
beat of a symbol. The block accepts the first beat of a symbol only when the
symbol's bank is free and the symbol in flight is near its end
(specification, section 4.2), and then every beat of the symbol in
consecutive cycles. In the sustained workload it takes 960 beats once every
2,880 cycles (top-signoff-21, bench run ``test=workload``), so the canceller
must hold a symbol while ``smp_ready`` is low. Gaps within a symbol are
allowed but can lengthen the symbol period.

The channel estimator writes a coefficient set of 320 words (``coef_addr``
0 to 319) with ``coef_last`` on the last word. Every address should be
written in each set. ``coef_ready`` goes low from ``coef_last`` until the
set has been copied into the partitions, at least 160 cycles, and stays low
while the target bank is still in use. A set whose ``coef_last`` is accepted
on an earlier ``clk`` edge than the ``smp_slot`` beat is taken by that slot,
and one accepted on the same edge or later by the next slot.

The demapper receives two subcarriers a beat in ascending order with
``out_last`` on the last beat of a symbol. ``out_ready`` may be low for any
time, and ``smp_ready`` then falls once the block's buffers are full. The
latency limit of 2,900 cycles from the last sample to the last output beat
holds only while the demapper takes every beat that is offered. A symbol
closed early by ``smp_last`` counts from the cycle in which its
``NUM_RB x 12``-th beat would have been accepted at one beat a cycle, or from
its ``smp_last`` beat if that is later. The longest latency of the bench
runs is 2,571 cycles (top-signoff-21).

7 Programming
=============

The sequence below brings the block from power-up to its first output. The
ring is written by shifting 40 bits with ``ring_shift`` high, bit 0 first
(Muntjac-SIC Interface Specification, section 3).

1. Start ``clk`` and ``ring_clk``, and assert ``rst_n``, ``ring_rst_n`` and
   ``tap_trst_n`` for at least their minimum lengths. Release ``rst_n`` and
   ``ring_rst_n`` in any order. ``tap_trst_n`` may stay low until the TAP is
   used.
2. Shift the configuration into the ring: ``NUM_RB``, ``PASSES``, ``QAM``,
   ``STEP1`` to ``STEP3``, ``LEAK_CLEAR`` = 1 and ``STATUS_CLEAR`` = 1. The
   status bits 37 to 39 are read only, and zeros may be shifted into them.
3. Raise ``ring_update`` for one ``ring_clk`` cycle with ``ring_shift`` low.
   The core holds the values as pending until the next slot.
4. Write the coefficient set of 320 words, with ``coef_last`` on the last
   one.
5. Send the first symbol, with ``smp_slot`` on its first beat. Beats sent
   before it are accepted and discarded. The slot takes the pending ring
   values and the completed set, whose bank is then valid, so it also takes
   the leakage clear.
6. Output starts with the first symbol of that slot.

The ring transfer must complete before the ``smp_slot`` beat is accepted.
The transfer raises its request on ``ring_clk`` edge ``R1``, the edge after
the one that samples ``ring_update``, or the sixth ``ring_clk`` edge after the
previous transfer's ``R1`` if that is later. The request then passes a
two-stage synchronizer and two registers in the core. Counting the rising
edges of ``clk`` at the pins after ``R1``, a ``smp_slot`` beat accepted on
edge 2 or earlier takes the previous values, one accepted on edge 5 or later
takes the update, and one accepted on edge 3 or 4 may take either (in RTL
simulation edge 3 takes the previous values and edge 4 the update). The
window spans two edges because the core's first synchronizer stage takes its
clock 447 to 506 ps after the ``clk`` pin at SS, while the request leaves its
register about 118 ps after ``R1`` at the pin (section 3) and reaches the
stage within one ``clk`` period. A ``clk`` edge that reaches the pin shortly
before ``R1`` can therefore sample the request, and edge 1 can miss it.
Later slots repeat steps 2 to 5 as needed, with ``LEAK_CLEAR`` = 0
unless the estimate is to be cleared.

The status bits are read by holding ``ring_shift`` low for one cycle, which
loads them, and then shifting 40 bits out of ``ring_dout``. This read shifts
the configuration out of the ring, so the same 40 bits are shifted back in
before the next ``ring_update``. ``SMP_ERR`` flags an early or late
``smp_last``, ``BIST_DIRTY`` an MBIST run, and ``CFG_ERR`` an out-of-range
``NUM_RB`` or ``PASSES``.

8 Memory BIST
=============

MBIST runs March C- with solid, checkerboard and LFSR backgrounds on all 22
memories at speed under TAP control. During a run ``clk`` runs at 1.0 GHz
with ``test_mode`` = 0, ``tap_tck`` runs and ``tap_trst_n`` is high. The
registers and the memory numbering are given in the Muntjac-SIC Interface
Specification, section 4. A run is made as follows.

1. Load ``MBIST_CTRL`` (``0100``) and shift ``START`` = 1. The core flushes,
   dropping all traffic in flight, and the march starts.
2. Load ``MBIST_STATUS`` (``0101``) and read its 25 bits until ``BUSY`` is 0
   and ``DONE`` is 1.
3. ``FAIL`` (bit 2) is set if any memory failed, and bit ``3 + i`` flags
   memory ``i``.
4. If ``FAIL`` is set, load ``MBIST_FAIL_ADDR`` (``0110``) and read 176 bits.
   The first failing address of memory ``i`` is in bits ``[8i + 7 : 8i]``.
5. Load ``MBIST_CTRL`` and shift ``START`` = 0, so that the next run can
   start.

Clearing ``START`` during a run, or asserting ``tap_trst_n``, aborts it. A
run leaves test patterns in every memory and sets ``BIST_DIRTY``. Output
resumes once a slot with a new coefficient set has taken a leakage clear
(Muntjac-SIC Specification, section 2.4), so the block must be programmed
again from step 2 of section 7.

A whole run is counted in ``clk`` rising edges from the first ``tap_tck``
edge of step 1 to the last ``tap_tck`` edge of step 5, so the fail-address
readout is included; the limit is 40,000 core cycles. Both benches count it
so, with the status read every 30 ``tap_tck`` cycles:

=========================================  ==========  =============  ============================
Bench                                      Whole run   Start to done  Run
=========================================  ==========  =============  ============================
RTL bench, ``test=mbist``                  18,450      --             top-signoff-21
Final netlists, step ``mbist-netlist``     18,440      9,040          top-route-18, part-route-14
=========================================  ==========  =============  ============================

The 10 cycles between the two come from ``tap_tck``: the RTL bench runs it
at 40.022 ns and the netlist bench at 40.0 ns, over the same number of
``tap_tck`` cycles. The netlist bench of release 1.0 stopped its count at the
status read that showed ``DONE`` (9,840, which included one status read more
than the RTL bench's) and left out one load of ``MBIST_STATUS``; counted to the
end of step 5 it gave 19,240: 18,450, plus 1,200 for the extra status read,
minus 400 for the missing load and 10 for the ``tap_tck`` period.

9 Scan
======

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chain
``i`` runs through chain ``i mod 4`` of partition ``i div 4`` and then a
segment of top flops. The chains are listed below.

=================  ======  ====================  ==============  ==============
Level              Chains  Length (flops)        Lockup latches  Run
=================  ======  ====================  ==============  ==============
``muntjac_sic``    16      2,521 to 2,522        18              top-route-18
``sic_part``       4       2,065 to 2,066        0               part-route-14
=================  ======  ====================  ==============  ==============

A shift is made as follows.

1. Hold ``tap_trst_n`` low for the whole test, which keeps the TAP and the
   MBIST start in reset, since the TAP stays out of the chains.
2. Set ``test_mode`` = 1. The reset synchronizers then pass ``rst_n`` and
   ``ring_rst_n`` straight through, so the tester controls every synchronous
   reset.
3. Set ``scan_en`` = 1 and run ``clk`` and ``ring_clk`` in phase at 10 ns
   (100 MHz) from one test clock. Every chain shifts one flop a cycle on the
   rising edge, and the clock gates are open.
4. After 2,522 cycles every chain is loaded. For capture, set ``scan_en`` =
   0 and give the capture pulses of ``clk`` at the 1.0 ns period, then shift
   out with ``scan_en`` = 1 while the next pattern is shifted in.

``ring_clk`` is not pulsed during capture. The capture constraints treat
``clk`` and ``ring_clk`` as asynchronous and check no hold between them, so a
``ring_clk`` edge among the capture pulses could corrupt the crossings of the
register ring.

In mode ``shift`` the sign-off times ``scan_en`` as a ``clk`` input at the
10 ns shift period, with the 4.0 ns budget of the scan ports counted from the
mean register arrival, to the SE pin of every scan flop, the test enable of
every clock gate and the ``scan_en`` pin of each partition. The tester must
meet the figures below at the pins. They were read flat on the netlists and
extraction of top-route-18 and part-route-14 by ``make scan-en-timing``
(``scripts/scan_en_timing.tcl``), in mode ``shift`` with the SDC's clocks,
30 ps setup and 8 ps hold uncertainty, 5 % derates and BUFx4 driver, but with
``scan_en`` counted from the ideal ``clk`` edge at the pin: a settle time is
the shift period less the worst setup slack of that edge of ``scan_en``, and
the hold time is the worst hold slack negated. They assume ``clk`` and
``ring_clk`` edges that coincide at the pins and leave out the tester's own
skew and jitter between ``scan_en`` and the clocks, which must be taken off
the window.

==============================================================  ===============  =========================================
Requirement at the pins                                         Value            Set by
==============================================================  ===============  =========================================
``scan_en`` settled (falling) before the first capture pulse    1.34 ns          partition scan flops, SS (``ld_data_q``)
``scan_en`` settled (rising) before the next shift pulse        1.29 ns          partition scan flops, SS (``ld_data_q``)
``scan_en`` held after the preceding ``clk`` edge               0.38 ns          top scan flops, SS (``u_staging``)
Window for a change, after a ``clk`` edge                       0.44 to 4.31 ns  the span that sign-off timed at both
                                                                                 corners
==============================================================  ===============  =========================================

The window is the span that the SDC's budget covers at both corners: from
the reference register's early clock arrival at SS (433.5 ps) to its late
arrival at FF plus the 4.0 ns budget (313.4 + 4,000 ps), rounded inwards.
The SDC picks the reference register at each corner, so the two arrivals
belong to different registers. A change at the window's start still holds
62 ps beyond the hold time, and one at its end settles 4.40 ns before the
next shift pulse. At FF the settle times are 0.84 and 0.76 ns and the hold
time 0.25 ns. Settle and hold times are rounded up.

Every scan flop passes its inverted output (QN) to the next scan input, so
each flop inverts. A flop at position ``p`` from ``scan_in`` holds the bit
shifted in inverted ``p - 1`` times, and a chain of ``L`` flops shows at
``scan_out`` the bit shifted in inverted ``L`` times. Chains 0 to 4 (2,522
flops) therefore do not invert, and chains 5 to 15 (2,521 flops) do. The
lockup latches (``DLLx1``) sit at every partition-to-top crossing and where
a chain passes between ``clk`` and ``ring_clk`` flops. Each is clocked by
the launching side, is open while that clock is low and closes on its rising
edge, so it adds no shift cycle and no inversion.

The chain description of each level (``LEVEL.chains.txt``) is generated from
the flow's chain files by ``scripts/chain_description.py``. For every chain
it gives the scan pins, the length, the inversion at ``scan_out``, and every
cell in shift order with its position, its clock, the inversion of the value
that it holds against ``scan_in`` and that of its value at ``scan_out``, and
the lockup latches with their clocks.

10 Power and Bumps
==================

The power of the block and the static drop of its grid are given below, at
TT (0.70 V, 25 C) with the activity of the bench. All of them are estimates,
because the memories count 3.5 mW for a ``fakeram_256x128`` and 2.0 mW for a
``fakeram_256x64``, the abstract models carrying no power data.

========================================================  ==========================  ======================
Figure                                                    Value                       Run
========================================================  ==========================  ======================
Block, sustained workload                                 246.5 mW                    top-signoff-21
Each partition, sustained workload                        56.82 mW                    part-signoff-15
Block, MBIST run of all 22 memories, as the top counts    244.40 mW (0.991 of the     top-signoff-21,
                                                          workload)                   ``mbist-power``
Each partition, MBIST run                                 45.78 mW (0.806)            ``mbist-power``
Static drop at the top, VDD and VSS                       1.64 % and 1.59 %           top-signoff-21
Static drop in a partition, VDD and VSS, pins fed whole   0.292 % and 0.345 %         part-signoff-15
Static drop in a partition, fed at the top's crossings    VDD 0.292 %, VSS 0.359 %,   part-route-14,
                                                          the same in every copy      ``ir-crossings-part``
========================================================  ==========================  ======================

The top's power analysis counts each partition at its own workload power,
so the block's MBIST figure as the top counts it holds the partitions at
56.82 mW. With the partitions at their MBIST power the block draws
200.26 mW. The workload is the higher case at both levels.

The limit of the specification is 3 % per rail at 1.25 times the higher of
the two powers, which is 2.4 % at the power itself, shared as 2.0 % at the
top and 0.4 % in the partition (Muntjac-SIC Specification, section 9.3).
The top feeds a partition's M6 pins only where its M7 straps cross them,
and neither level's sign-off counts the drop along the pins between the
crossings. The top lays its own M7 pattern over each partition from the
partition's outline (Muntjac-SIC Specification, section 9.1), so every copy
is fed at the same 1,020 VDD and 969 VSS vias (top-route-18, step
``crossings-check``). Measured with the feed at those vias, the partition
meets its 0.4 % share in every copy, and the worst drops of the two levels
above add to at most 1.95 % on one rail (VSS, 1.59 % at the top and 0.359 %
in a partition), within the 2.4 %.

The SoC places its bumps over the block at 50 um pitch, centred on the die,
with the origin at its south-west corner. The bump map is that of the
specification, section 9.2.

==============  ============================================================
Item            Value
==============  ============================================================
Columns         x = 25.096 + 50i um, i = 0 to 9
Rows            y = 31.310 + 50j um, j = 0 to 5
Rails           VDD at even i (30 bumps), VSS at odd i (30 bumps)
Pad             20 um square, centred on the bump
Feed points     Seven M9 straps of the bump's rail under each pad
==============  ============================================================

The feed points that the drop analysis uses are generated from the top's
floorplan (``make bump-sources``) and kept in ``signoff/muntjac_sic.bumps.toml``,
210 for each rail.
