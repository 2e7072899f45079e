.. ===========================================================================
.. 2026-12-26-mutants.rst  Surviving mutants after release 1.1's first build
.. ===========================================================================

=====================================
Surviving Mutants After Release 1.1
=====================================

1 Mutants
=========

The first build of release 1.1 (b3d0a98, top-signoff-13 and part-signoff-10)
left four survivors at the top and one in the partition. Two of the top's
(all 26 and control 101) were proved equivalent by the project's own
scripts, which sign-off does not read (run record ``2026-12-25-mutants``,
sections 3 and 6). The other three are answered below. The RTL and the
sign-off's draw are unchanged.

===========  ================================================  ================================  ============================================
Draw         Place                                             Change                            Outcome
===========  ================================================  ================================  ============================================
control 103  ``rtl/sic_pass_ctrl.sv:320``,                     ``port_base[0]`` stuck at 0       Caught in sign-off by ``+test=subbands``
             ``g_part[1].u_part.loader.read_enable``                                             (section 2)
all 20       ``rtl/sic_clock_gate.sv:12``, gate                ``clk`` inverted at pin ``CLK``   Caught by ``make check-bound``, outside
             ``u_merge.g_part[3].g_pair[10].u_low_gate``                                         sign-off (section 3)
part 101     ``rtl/sic_update.sv:52``                          ``start`` inverted as the         Equivalent at one lane, proved by

                                                               condition of the ``factor`` load  ``scripts/update_mutant_proof.sh``
                                                                                                 (section 4)
===========  ================================================  ================================  ============================================

2 Symbol-Buffer Read Count (control 103)
========================================

Mutant 103 makes the loader's read enable ignore the port phase, so each
pass reads each symbol-buffer macro twice for every subcarrier. The second
read returns the same word, so no output changes, and only the number of
reads shows it. The specification (section 3.2) now states the rule that
the one-lane and two-lane read patterns share: a pass reads each macro of
its bank once for every subcarrier of its RBs.

The memory model ``tb/models/fakeram_256x128.sv`` is the symbol buffer
alone. It finds its partition in its own instance path and counts every
read in ``sic_fault_pkg``, which the testbench already shares with the
models for stuck bits. ``model/gen_cases.py`` writes the expected count of
each partition into every case without an early or late close (lines ``B
alts part reads``): ``passes x 2 x 12 x ceil((NUM_RB - part) / 4)`` for each
symbol, once for each distinct count among the case's alternatives. The
testbench clears the counts at the start of a case and compares them at its
end with the alternatives that the output still matches. Eight cases carry
the lines, in six of the twelve runs (``workload``, ``latency``,
``subbands``, ``backpressure``, ``slots`` and ``coef_rules``). The cases of
the reset and MBIST runs and ``smp_last`` carry none, because their traffic
is cut, shared with MBIST or closed early.

The counts of the unmutated RTL, as the bench prints them, are given below.

================  ===========  ===========  ===========  ===========
Case              Partition 0  Partition 1  Partition 2  Partition 3
================  ===========  ===========  ===========  ===========
``workload``      11,520       11,520       11,520       11,520
``latency``       6,744        6,720        6,720        6,648
``subbands``      5,184        4,608        4,608        4,464
``backpressure``  6,336        6,336        6,336        6,336
``slots``         8,832        8,688        8,688        8,544
``coef_rules``    15,840       15,840       15,840       15,840
``admission``     8,160        8,160        8,160        8,160
``merge_hold``    504          360          216          96
================  ===========  ===========  ===========  ===========

The ``slots`` counts are those of its second alternative, in which the
racing ring update is taken at the slot beat.

With the mutant the sign-off fails the ``subbands`` run::

    ERROR: case subbands: partition 1 read its symbol buffer 5400 times, expected 4608

3 Clock-Gate Phase (all 20)
===========================

Mutant 20 feeds one merge clock gate with the inverted clock. Its entry
register then loads half a cycle early from the same data, and
``out_data`` differs only while ``out_valid`` is low, which the interface
leaves undefined. No test from the ports can catch it. The check that does
binds into the design, which sign-off's design check refuses in its
testbench (``bench/inside``), so it runs outside sign-off as ``make
check-bound`` (``scripts/bound_checks.sh``, also a CI step).

``tb/bound/sic_bound_checks.sv`` is bound to every ``sic_clock_gate``. It
asserts that the gated clock rises only while the block's ``clk`` pin is high
and falls only while it is low. The assertions are immediate, since a
concurrent one samples ``clk`` before the edge in a zero-delay simulation.
The script builds the sign-off testbench with the bind file and the
project's model of ``ICGx1_ASAP7_75t_R``, once on the RTL and once on a copy
of ``sic_merge.sv`` in which only ``g_part[3].g_pair[10].u_low_gate`` gets
``clk ^ 1``, and runs ``+test=smp_last`` on both. The design run must pass,
and the mutant must fail by the bound assertion of that gate alone. The
sign-off's mutant inverts the cell's ``CLK`` pin inside the wrapper; the
copy inverts the wrapper's port, which drives only that pin.

====================================  ===============================================================
Run                                   Lines of the output
====================================  ===============================================================
``make check-bound``                  ``design: BENCH PASS``; ``mutant: ... Assertion failed in
                                      sic_tb.dut.u_merge.g_part[3].g_pair[10].u_low_gate.u_bound_checks.rise_in_high_phase``;
                                      ``BOUND CHECKS PASS`` (1 min 20 s)
``MUTANT=none`` (copy unchanged)      ``mutant: BENCH PASS``; ``BOUND CHECKS FAIL: mutant run not caught by
                                      the bound check`` (1 min 23 s)
====================================  ===============================================================

Only the ``smp_last`` run is made with the binds, and sign-off still counts
20 as a survivor.

4 Update Start (partition 101)
==============================

The mutant loads ``factor`` in every cycle without ``start`` and holds it in
the cycle with ``start``, so ``factor`` follows ``update_step`` one cycle late.
The multiplier reads ``factor`` in every cycle, but its multiplicand
``queue[0]`` is nonzero only in the eight cycles after a ``start``. The
result can therefore differ only if ``update_step`` changes inside that
window. At one lane a change of ``update_step`` would need the last cycle of
a new RB 20 to 27 cycles after the one that caused ``start``, and RBs reach
the datapath 48 cycles apart.

``scripts/update_mutant_proof.sh`` proves it with SBY. It joins
``sic_pass_ctrl`` and a copy of ``sic_datapath`` as ``sic_part`` joins them,
with every other input free (sequencer and credit registers, loader,
coefficient controller, memory data, reset and flush) and the lanes'
correlation cut to a free value. The copy of ``sic_update`` holds the
mutant's ``factor`` and a renamed copy of the whole multiply path behind it,
from the Booth rows to ``upd_c``. Text checks first fail the script if
``factor`` has any use but its load and the multiplier, or if the copy does
not cover the path. Sixteen assertions state the RB spacing from
``run_end`` through the read pipeline to ``start``, that ``update_step``
changes only one cycle after an RB's last cycle, that both factors equal
``step`` in the read window, and that the carry-save sums, ``total`` and
``upd_c`` of both paths are equal. A guard requires all sixteen to be in
the flattened model. ``upd_valid`` and ``upd_tag`` do not depend on
``factor``.

The proof goes by k-induction at depth 4 from a start of zeros, as the
sign-off's own mutant proofs do. A second, bounded run starts from any
state, holds the reset for the specification's 16 cycles, and shows the
checks from cycle 19 on, where the induction takes over. The results are
given below.

==========================================  ============  =====================================================
Run                                         Time          Verdict
==========================================  ============  =====================================================
Release, ``LANES`` 1 (the built partition)  13.7 s        PASS, induction and the run after a first reset
``VARIANT=broken`` (RBs 24 cycles apart)    29.3 s        FAIL, a 72-cycle run reaches different ``upd_c``
                                                          at cycle 58
``LANES=2`` (package copied with sed)       49.1 s        FAIL, different ``upd_c`` at cycle 58
Guard with a pattern that drops checks      2.0 s         FAIL, 9 assertions found instead of 16
==========================================  ============  =====================================================

The mutant is therefore equivalent at the partition's outputs in the block
as built. Two weaknesses are noted. Outside the read window the mutant's
``factor`` still changes the Booth rows of a zero multiplicand, so the
carry-save register and the adder's internal registers differ bit by bit
while their sum does not; the proof is of ``upd_c``, ``upd_valid`` and
``upd_tag``, not of every register. At two lanes the mutant is not
equivalent with free inputs, and whether the real sequencer produces the
trace of the ``LANES=2`` run was not examined. ``make mutant-proofs`` (a CI
step) runs the three proofs and their broken variants, each of which must
fail.

5 Mutants Check
===============

``signoff run signoff/LEVEL.toml --only mutants`` ran at both levels on
the tree of commit 92d93fe, with the read count in the bench, before its
clean run. The sign-off runs of that clean run (top-signoff-14 and
part-signoff-11) gave the same scores and survivors. The results are given
below.

===========  ======  ====================  ================  ===================  =========================
Level        Time    All modules           Control           Before (b3d0a98)     Survivors
===========  ======  ====================  ================  ===================  =========================
top          623 s   93.3 % (28 of 30)     95 % (19 of 20)   93.3 % / 90 %        20, 26, 101
partition    383 s   100 % (30 of 30)      95 % (19 of 20)   100 % / 95 %         101
===========  ======  ====================  ================  ===================  =========================

The unmutated bench passed every run at both levels (``--only design,bench``
at the top, 17 of 17 items), and so did the gate-level runs of the current
layouts (``--only gatesim``, 24 of 24 at each level). The partition's draw
set aside 10 mutants by its own rule, as before. Survivors 26 and 101 at the
top stay in the sign-off's figure, because the command keeps no list of
proved mutants.
