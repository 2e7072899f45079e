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
(0.63 V, 100 C) and measures 430 x 269 um by the first floorplan estimate.
Its ports, registers and TAP instructions are given in the Muntjac-SIC
Interface Specification, and its behaviour and physical plan in the
Muntjac-SIC Specification.

Samples and coefficients enter on the west edge, the output leaves on the
east edge, and clocks, resets, the register ring, the TAP and scan sit on the
south edge, with ``clk`` at x = 230 um. The block routes signals up to M7 and
uses M8 and M9 for its supply mesh, so SoC signals must not be routed over
it. The SoC places its bumps over the block at 50 um pitch on the coordinates
of the specification, section 9.2, with VDD and VSS in alternate columns. The
block has one supply domain.

2 Clocks and Resets
===================

The three clocks are mutually asynchronous. Their pins and sources are
listed below.

==============  ===========  ====================  ==================================================
Pin             Frequency    Source                Notes
==============  ===========  ====================  ==================================================
``clk``         1.0 GHz      SoC core clock        Also clocks the canceller and the demapper
``ring_clk``    100 MHz      Register ring master  In phase with ``clk`` in shift mode
``tap_tck``     25 MHz       Chip TAP              May be stopped in mission mode
==============  ===========  ====================  ==================================================

In shift mode ``clk`` and ``ring_clk`` both run at 10 ns from one test clock,
because the scan chains cross between the two domains.

Each domain has its own active-low reset. Assertion may be asynchronous.
``rst_n`` and ``ring_rst_n`` are synchronized inside, so their clocks must run
for the minimum lengths given below. ``tap_trst_n`` clears the TAP
asynchronously and works with ``tap_tck`` stopped. In mission mode
``tap_trst_n`` can be held low, which keeps the TAP in Test-Logic-Reset and
the MBIST start cleared. The effect of each reset alone is given in the
specification, section 5.3.

==============  =========================
Reset           Minimum length
==============  =========================
``rst_n``       16 ``clk`` cycles
``ring_rst_n``  4 ``ring_clk`` cycles
``tap_trst_n``  10 ns
==============  =========================

No port accepts a transfer while the logic behind it is in reset. After
``rst_n`` the core fetches a full copy of the ring, and ``smp_ready`` and
``coef_ready`` stay low until it has arrived.

3 Neighbouring Blocks
=====================

The samples from the first-stage canceller and the output to the demapper
cross without synchronizers, on ``clk``. The clock trees of those blocks must
therefore be built to the same numbers as the block's own. The block allows
at most 595 ps from its ``clk`` pin to any flop or macro and plans about
480 ps. The launching and capturing flops of the neighbours must arrive at
the mean arrival of the block's port registers within the skew of 100 ps.

The first-stage canceller sends one subcarrier a beat in ascending order,
with ``smp_slot`` on the first beat of a slot and ``smp_last`` on the last
beat of a symbol. The block accepts the first beat of a symbol only when the
symbol's bank is free and the symbol in flight is near its end (specification,
section 4.2), and then every beat of the symbol in consecutive cycles. In the
sustained workload at two lanes it takes 960 beats once every 1,440 cycles,
so the canceller must hold a symbol while ``smp_ready`` is low. Gaps within
a symbol are allowed but can lengthen the symbol period.

The channel estimator writes a coefficient set of 320 words (``coef_addr``
0 to 319) with ``coef_last`` on the last word. Every address should be written
in each set. ``coef_ready`` goes low from ``coef_last`` until the set has been
copied into the partitions, at least 160 cycles, and stays low while the
target bank is still in use. A set that completes before the ``smp_slot``
beat is presented is taken by that slot.

The demapper receives two subcarriers a beat in ascending order with
``out_last`` on the last beat of a symbol. ``out_ready`` may be low for any
time, and ``smp_ready`` then falls once the block's buffers are full. The
latency limit of 1,460 cycles from the last sample to the last output beat
holds only while the demapper takes every beat that is offered.

4 Port Timing
=============

The outside share of each port is the delay that the neighbouring logic may
spend between its own register and the block pin, in either direction,
counted from the mean clock arrival at the block's port registers. The block
meets the rest of the period. Every input is taken as driven by a
``BUFx4_ASAP7_75t_R``, and every output drives 10 fF.

==============  ========================================  ============  ==========  ==========
Interface       Ports                                     Clock         Max share   Min share
==============  ========================================  ============  ==========  ==========
Samples         ``smp_*``                                 ``clk``       400 ps      0
Coefficients    ``coef_*``                                ``clk``       450 ps      0
Output          ``out_*``                                 ``clk``       500 ps      0
Ring            ``ring_din``, ``ring_dout``,              ``ring_clk``  4 ns        0
                ``ring_shift``, ``ring_update``
TAP             ``tap_tms``, ``tap_tdi``, ``tap_tdo``     ``tap_tck``   16 ns       0
Scan            ``test_mode``, ``scan_*``                 ``clk``       4 ns        0
==============  ========================================  ============  ==========  ==========

``tap_tdo`` changes on the falling edge of ``tap_tck``. The scan share is 40 %
of the 10 ns shift period. Reset pins are asynchronous and carry no budget.

5 Programming
=============

The sequence below brings the block from power-up to its first output. The
ring is written by shifting 40 bits with ``ring_shift`` high, bit 0 first
(interface specification, section 3).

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
   values and the completed set, and the leakage clear takes effect.
6. Output starts with the first symbol of that slot.

The ring transfer must complete before the ``smp_slot`` beat is accepted. An
update within about 6 ``clk`` and 3 ``ring_clk`` cycles of that beat may
apply to this slot or the next one. Later slots repeat steps 2 to 5 as
needed, with ``LEAK_CLEAR`` = 0 unless the estimate is to be cleared.

The status bits are read by holding ``ring_shift`` low for one cycle, which
loads them, and then shifting 40 bits out of ``ring_dout``. This read shifts
the configuration out of the ring, so the same 40 bits are shifted back in
before the next ``ring_update``. ``SMP_ERR`` flags an early or late
``smp_last``, ``BIST_DIRTY`` an MBIST run, and ``CFG_ERR`` an out-of-range
``NUM_RB`` or ``PASSES``.

6 Memory BIST
=============

MBIST tests all 22 memories at speed under TAP control. During a run ``clk``
runs at 1.0 GHz with ``test_mode`` = 0, ``tap_tck`` runs and ``tap_trst_n`` is
high. The instruction register is 4 bits long and captures ``0001``. A run is
made as follows.

1. Load ``MBIST_CTRL`` (``0100``) and shift ``START`` = 1. The core flushes,
   dropping all traffic in flight, and the march starts.
2. Load ``MBIST_STATUS`` (``0101``) and read its 25 bits until ``BUSY`` is 0
   and ``DONE`` is 1.
3. ``FAIL`` (bit 2) is set if any memory failed, and bit ``3 + i`` flags
   memory ``i``.
4. If ``FAIL`` is set, load ``MBIST_FAIL_ADDR`` (``0110``) and read 176 bits.
   The first failing address of memory ``i`` is in bits ``[8i + 7 : 8i]``.
5. Load ``MBIST_CTRL`` and shift ``START`` = 0, so the next run can start.

Clearing ``START`` during a run, or asserting ``tap_trst_n``, aborts it. The
memories are numbered as follows.

==========  ===========================================================
Memory      Instance
==========  ===========================================================
0 to 19     Memory ``i mod 5`` of partition ``i div 5``
20, 21      Staging macros 0 and 1
==========  ===========================================================

Within a partition, memory 0 is bank 0 macro A, 1 bank 0 macro B, 2 bank 1
macro A, 3 bank 1 macro B and 4 the coefficient memory. A run leaves test
patterns in every memory and sets ``BIST_DIRTY``, so the block must be
programmed again from step 2 of section 5 before it delivers output. The plan
estimates about 18,000 core cycles for a whole run from the TAP with the
status readout, against a limit of 40,000.

7 Scan
======

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, with
lengths equal within 1 %. ``test_mode`` is 1 in both scan modes. In shift
``scan_en`` is 1 and ``clk`` and ``ring_clk`` run at 10 ns in phase. In
capture ``scan_en`` is 0 and ``clk`` runs at 1.0 ns. Lockup latches
(``DLLx1``) sit at every partition-to-top and clock-domain crossing of a
chain. The TAP stays out of the chains, so ``tap_trst_n`` should be held low
during scan test to keep it and the MBIST start in reset. The chain
description gives the order and length of each chain.

8 Hand-off Views
================

The Makefile builds the views below. The timing models are written from the
routed block with its extracted parasitics, one corner at a time.

=================  ============  ==============================================  =============================================
View               Level         Path                                            Contents
=================  ============  ==============================================  =============================================
GDS                Top           ``build/handoff/muntjac_sic.gds``               Block with the four partitions merged
GDS                Partition     ``build/handoff/sic_part.gds``                  One partition
LEF                Top           ``build/handoff/muntjac_sic.lef``               Outline, pins, supply pins and obstructions
Liberty            Top           ``build/handoff/muntjac_sic_ss.lib``            SS, 0.63 V, 100 C
Liberty            Top           ``build/handoff/muntjac_sic_tt.lib``            TT, 0.70 V, 25 C
Liberty            Top           ``build/handoff/muntjac_sic_ff.lib``            FF, 0.77 V, 0 C
Netlist            Top           ``build/handoff/muntjac_sic.v``                 Final netlist with scan, partitions as cells
Netlist            Partition     ``build/handoff/sic_part.v``                    Final netlist with scan
SPEF               Top           ``build/handoff/muntjac_sic.spef``              Parasitics of the top level
SPEF               Partition     ``build/handoff/sic_part.spef``                 Parasitics of one partition
SDC                Top           ``build/handoff/muntjac_sic_MODE.sdc``          One file per mode (func, shift, capture, mbist)
Chains             Top           ``build/handoff/muntjac_sic_chains.txt``        Order and length of every scan chain
=================  ============  ==============================================  =============================================

The kit has one set of extraction rules, so each level has one SPEF. The TAP
register map is section 4 of the interface specification.

9 Estimates
===========

No figure in these notes is measured yet. The figures below are estimates of
the plan and are replaced by the results of the runs as they are made.

=========================  ======================================  ==============================================
Figure                     Value                                   Basis
=========================  ======================================  ==============================================
Die                        430 x 269 um                            First floorplan estimate, recomputed after
                                                                   the first placed run
Cells                      25,000 a partition, 14,000 at the top   Estimate before synthesis
Clock insertion            About 480 ps, pin to flop               Plan until the clock tree is built
Memory power               3.5 mW a 256x128, 2.0 mW a 256x64       Abstract macro models without power data
SRAM timing at SS and FF   Taken from the TT model                 Macro models characterized at TT only
                                                                   (0.70 V, 25 C)
MBIST run                  About 18,000 core cycles                Plan until the testbench run
Latency                    1,140 cycles                            Plan until the testbench run
=========================  ======================================  ==============================================
