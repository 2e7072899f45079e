.. ===========================================================================
.. 2026-12-25-mutants.rst  Surviving mutants of release 1.0
.. ===========================================================================

================================
Surviving Mutants of Release 1.0
================================

1 Mutants
=========

Seven mutants survived at the top in top-signoff-12 and one in the
partition in part-signoff-9. Each was read against the specification, and
the bench was extended where a test from the specification could catch it.
The RTL and the sign-off's draw are unchanged. The outcome of each is given
below.

===========  =================================================  ====================================  ============================================
Draw         Place                                              Change                                Outcome
===========  =================================================  ====================================  ============================================
all 21       ``rtl/sic_tap.sv:155``, ``u_tap.address_word``     ``fails_valid[5]`` stuck at 1 in the  Caught by ``+test=mbist_stuck`` (section 2)
                                                                fail address select
all 26       ``rtl/sic_pass_ctrl.sv:399``,                      ``!rst_n || flush`` stuck at 0 in     Equivalent, proved by
             ``g_part[0].u_part.pass_ctrl.credits``             the count's reset mux                 ``scripts/credit_mutant_proof.sh``
                                                                                                      (section 3)
control 99   ``rtl/sic_seq.sv:538``, ``u_seq.start_bank``       ``queue_bank[0]`` stuck at 1          Caught by ``+test=workload`` (section 5)
control 102  ``rtl/sic_merge.sv:153``                           ``u_merge.symbol_full`` stuck at 0    Caught by ``+test=backpressure``
                                                                                                      (section 5)
control 101  ``rtl/sic_dist.sv:144``, ``u_dist.holdoff``        bit 1 of ``holdoff - 2'd1``           Equivalent, proved by
                                                                inverted                              ``scripts/holdoff_mutant_proof.sh``
                                                                                                      (section 6)
part 101     ``rtl/sic_update.sv``                              ``start`` inverted                    Survives, read as equivalent at ``LANES`` 1
                                                                                                      (section 6)
all 20       ``rtl/sic_clock_gate.sv:12``, a merge clock gate   clock inverted at ``CLK``             Survives, no test from the ports
                                                                                                      (section 7)
control 103  ``rtl/sic_pass_ctrl.sv:320``,                      ``port_base[0]`` stuck at 0           Survives, no test from the ports
             ``g_part[1].u_part.loader.read_enable``                                                  (section 7)
===========  =================================================  ====================================  ============================================

2 Fail Address While DONE Is Clear (all 21)
===========================================

The collar of each memory keeps its fail flag and first failing address
until the clear of the next run or a core reset. The TAP gates both with the
synchronized ``DONE``, because the interface specification (sections 4.4
and 4.5) has ``FAIL``, ``MEM_FAIL`` and every fail address read as zero
while ``DONE`` is 0, during a run and after an aborted one. The mutant
removes that gate for memory 5, so its address shows whenever the collar
holds one. The earlier records took these reads as undefined. They are
defined, and the bench never made one after a failure.

The ``mbist_stuck`` run now adds two TAP-driven runs after its two runs on
memory 13, with bit 18 of word 201 stuck at 1 in memory 5
(``g_part[1].u_part.buffer[0].sram.macro``). Each waits until the model has
returned the stuck bit, and 100 ``clk`` cycles more for the collar.

1. The first run is read busy and then to its end. The busy read takes the
   fail addresses of memories 0 to 5 and then the status, which must read
   ``BUSY`` alone. The status read last shows that the address capture also
   fell inside the run. The end of the run must name memory 5 at word 201,
   so the collar is known to hold the address that the other reads hide.
2. The second run is aborted by ``START`` after the stuck read. Once
   ``BUSY`` has fallen, the status and all 176 fail address bits must read
   zero.

The busy read shifts 48 bits and not all 176. A first version shifted all
of them, and its status read, 7.3 us later, already saw ``DONE`` on the
unmutated RTL, so it could not show that the capture had been made during
the run.

The mutant was applied by hand with the release draw's own mutated netlist
(``mutated.v``, ``rtl26.sv``, ``nets.v`` and the models of
``build/signoff/muntjac_sic/mutants``), built with the new bench and the
Verilator options of ``bench0/build.log.cmd``, and run as the sign-off runs
it (``+verilator+seed+1 +verilator+rand+reset+1 +test=mbist_stuck
+period_ns=1``). The results are given below.

================================  ==========  =======================================================
Mutant                            Verdict     Lines of the log
================================  ==========  =======================================================
none (``+signoff_mutant=150``)    BENCH PASS  ``bit 18 of word 201 stuck at 1 in
                                              sic_tb.dut.g_part[1].u_part.buffer[0].sram.macro,
                                              read busy, at the end and after an abort``
21 (``+signoff_mutant=21``)       BENCH FAIL  ``mbist_stuck hidden busy: first failing address of
                                              memory 5 reads 201 with DONE clear, expected 0``,
                                              and the same for ``mbist_stuck hidden abort``
================================  ==========  =======================================================

Each of the two reads catches the mutant alone.

3 Credit Count Reset (all 26)
=============================

3.1 Proof
---------

The mutant holds the select of the count's outer mux at 0. In a cycle with
``!rst_n || flush`` the count then takes the value of the branches below it,
``flushed ? CREDIT_START : credits + eq_credit - ...``, in place of
``CREDIT_START``. The ``flushed`` register keeps its own reset, so every
register but ``credits`` has the same next state in both designs for as
long as ``start`` agrees. The count is read only by ``credit_ok``, and
``credit_ok`` only by ``start``.

Let both designs be in the same state at edge ``t``, with ``!rst_n || flush``
high. At ``t + 1`` the counts may differ, but both designs have
``flushed = 1`` and ``item_valid = 0``, because ``item_valid`` is cleared by
the same condition. ``start`` contains ``item_valid``, so it is 0 in both
and the count is not read. At ``t + 2`` both counts are ``CREDIT_START``,
since the original takes it from either of its first two branches and the
mutant from ``flushed``. The invariant is therefore that the counts are
equal or that ``flushed`` is set and ``item_valid`` is clear, and under it
``start``, every other register and every output agree in every cycle. This
holds from any common start state, so the mutant changes no port and no
register read at any level. It is listed as equivalent.

The record of 2026-12-23 cites an ABC proof of ``sic_pass_ctrl`` alone,
whose script and log are not in the repository, and gives only the restore
one edge later. That is not a full proof by itself, because the count could
be read in the cycle between. The step above that closes it is the clear of
``item_valid``.

3.2 Re-check
------------

``scripts/credit_mutant_proof.sh`` checks this with SBY. It first fails if
``credits`` or ``credit_ok`` has any use beyond those named above. It then
writes a copy of ``sic_pass_ctrl`` with the mutant's count beside the
original one, built from the RTL's own lines for ``credit_ok``, ``start`` and
the count update, and proves by k-induction with Yices that the two
``start`` signals and the invariant hold, from any start state with equal
counts and with every input free. The module's own assertions are removed
for the proof, because they rely on the top. ``VARIANT=broken`` also drops
the restore by ``flushed``, which is not equivalent.

==================================  ======================  ===============================================
Run                                 Verdict                 Lines of ``sby.log``
==================================  ======================  ===============================================
``LANES=1`` (the built partition)   PASS, under 1 s         ``successful proof by k-induction``
``LANES=2``                         PASS, under 1 s         ``successful proof by k-induction``
``VARIANT=broken``                  FAIL, under 1 s         ``Assert failed in sic_pass_ctrl_shadow:
                                                            shadow_count``
==================================  ======================  ===============================================

A miter of the whole original and mutant modules from a start of zeros,
proved with ABC PDR, was tried first. It had not decided after 10 minutes
and was stopped. The sign-off's own proof of this mutant on the top
(``mutants/proofs/proof26.log``) also ended without a verdict, under its
CPU limit of 20 s.

4 Bench
=======

``signoff run signoff/LEVEL.toml --only bench -j 2`` ran at both levels on
a clean export of the main line at dc4835a with the new
``tb/sic_tb_ctrl.svh``, since other bench files in the shared working tree
held unfinished changes. The
plusargs of both design files are unchanged, and the bench still has twelve
runs. The results are given below.

===============================  ====================  ====================
Figure                           ``muntjac_sic``       ``sic_part``
===============================  ====================  ====================
Items passed                     17 of 17              15 of 15
Check time with build            68 s                  65 s
Wall time, all twelve runs       19.6 s                19.4 s
Wall time, ``mbist_stuck``       4.0 s (2.7 s before)  4.0 s
``bench_mbist_cycles``           18,450                18,450
``bench_symbol_cycles``          2,880                 2,880
``bench_latency_cycles``         2,571                 2,571
===============================  ====================  ====================

The figures are those of top-signoff-12 and part-signoff-9. The new runs
print no ``FIGURE`` line, so the minimum and maximum of
``mbist_cycles`` stay at 18,450. The times before come from the release
build's logs.

5 Sequencer and Merge (control 99 and 102)
==========================================

Mutant 99 starts the second bank of a symbol late. Admission is never
early, so a check of the admission rule alone passes, but the sustained
symbol period grows. The workload run now fails when the measured period
exceeds the 2,880 cycles that the specification gives at one lane (section
4.6). With the mutant the period is 2,945 cycles (``ERROR: symbol period
2945 cycles, above the sustained 2880``). An admission case was also added
to the slots run (``tests/cases/admission.txt``): seven full-rate slots
whose schedule changes at every symbol, each first beat checked against the
admission rule. It passes with a least margin of 26 cycles and does not
catch 99.

Mutant 102 lets the merge take symbols beyond its depth. The case
``merge_hold`` of the backpressure run (``tests/cases/merge_hold.txt``) sends
twelve small slots of differing ``NUM_RB`` and holds ``out_ready`` low until
the sample port has been stalled for 2,000 cycles. The design stalls after
96 beats (3 symbols). The mutant takes 132 beats, overwrites its symbol
table and sends ``out_last`` early, on output beat 5 of symbol 0.

The backpressure run also holds a core reset of the minimum 16 cycles while
the reorder buffers are full and the output is held, then repeats the case.
Run by hand with ``flushed`` also held, it failed, but the drawn mutant 26
changes only the count and survives it, as the proof of section 3 expects.
The message of commit 9cbf056 says that this case catches mutant 26, which
is wrong for the drawn mutant. The case stays in as a check of reset under
traffic.

6 Hold-off and Update Start (control 101, partition 101)
========================================================

Mutant 101 changes ``holdoff`` only in the two cycles after a first beat. In
both, ``admit_ok`` is already low, first because the admission is being
registered and then because the sequencer's settle count is running, so no
input reaches a difference. It survived by hand on the ``smp_last`` case,
which includes a one-beat symbol, and on the slots, backpressure, subbands
and workload runs.

``scripts/holdoff_mutant_proof.sh`` proves it. It puts the mutant's count
beside the original's in a copy of ``sic_dist``, joins that copy to
``sic_seq`` as the top joins them, with every other input of both free, and
proves by k-induction (depth 4, Yices) that from the first reset on the
ready decision of the two counts is equal in every cycle, and that the
mutant's count is the original's or 0 where the original's is 1 or 2. The
script first checks that the count reaches the module only through
``admit_now`` and ``admit_now`` only through the ready decision, and that
the model holds the shadow's three checks, so that the proof cannot be
empty (a copy of the script with a pattern that drops them fails there).
Its broken variant (``VARIANT=broken``, the mutant's count cleared at a
first beat) fails: the induction is not proved, and a bounded run of 40
cycles from reset reaches a different ready decision at cycle 4. The proof
covers every behaviour of the free inputs, so it holds in the top as well.

Partition mutant 101 changes ``factor`` in ``sic_update`` only if
``update_step`` changes within about 20 to 29 cycles of the last issue of a
resource block. At one lane the issues are 48 cycles apart, which a probe on
a private copy of the RTL measured in every partition and every run. At two
lanes (24 cycles) the mutant could be caught, but ``LANES`` is fixed at 1 in
``sic_pkg`` and the bench cannot override it. This is a reading, not a
proof.

7 Clock Gate and Buffer Reads (all 20, control 103)
===================================================

Mutant 20 inverts the clock of one merge clock gate. It changes
``out_data`` only while ``out_valid`` is low, which the specification leaves
undefined. Mutant 103 makes the loader read the symbol buffer twice as often
(65,280 reads against 32,640) and delays its writes by a few cycles, and the
queue cannot overflow (at most 6 of 8 beats). Checks bound inside the design
catch both by hand: a clock-gate check that the gated clock rises only
while ``clk`` is high, and a read count of the symbol buffers. The
sign-off's design check rejects such checks as reaching inside the design
(``bench/inside`` on ``bind ICGx1_ASAP7_75t_R`` and
``bind fakeram_256x128``), so they were removed, and both mutants stay
survivors without a better test. A read count kept in the memory model
itself (``tb/models/fakeram_256x128.sv``) was not tried.

8 Mutants Check
===============

``signoff run signoff/LEVEL.toml --only mutants`` ran on a clone of commit
9cbf056, which holds the bench changes of sections 2 and 5, before the
clean run of release 1.1. The results are given below.

===========  ==========  ====================  ================  ==============  ===================
Level        Time        All modules           Control           Release 1.0     Survivors
===========  ==========  ====================  ================  ==============  ===================
top          583 s       93.3 % (28 of 30)     90 % (18 of 20)   90 % / 80 %     20, 26, 101, 103
partition    560 s       100 % (30 of 30)      95 % (19 of 20)   100 % / 95 %    101
===========  ==========  ====================  ================  ==============  ===================

The unmutated bench passed every run. No fault of the design was found.
Mutant 26 counts as a survivor in the sign-off's figure, because the
command keeps no list of proved mutants. Coverage and the gate-level runs of
the new cases were run only in the clean run of release 1.1.
