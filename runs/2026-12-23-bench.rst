.. ===========================================================================
.. 2026-12-23-bench.rst  Coverage and mutants after two new checks
.. ===========================================================================

==========================
Bench Coverage and Mutants
==========================

1 Runs
======

Two checks were added to existing runs of the bench, so it still has twelve
runs. The ``resets`` run now also checks the ring reset in test mode
(``test_mode = 1``, ``scan_en = 0``), where the synchronizer passes the pin
straight through (specification, section 5.3) and no ring shift is lost after
``ring_rst_n`` rises. The ``mbist_stuck`` run adds a second TAP-driven run
with two faulty cells in memory 13 on one bit (stuck at 0 at address 37,
stuck at 1 at address 90), which must report address 90 as the first
failure. ``signoff run --only bench,coverage,mutants`` then ran at both
levels.

2 Results
=========

The figures of the runs are given below.

====================================  ==============  ==============
Figure                                ``muntjac_sic`` ``sic_part``
====================================  ==============  ==============
Bench runs passing                    12 of 12        12 of 12
Bench time, all runs                  about 11 s      about 11 s
Lines covered                         98.7 %          100 %
Branches covered                      98.5 %          100 %
Mutants caught, all modules           27 of 30        30 of 30
Mutants caught, control logic         16 of 20        19 of 20
====================================  ==============  ==============

The new checks catch two survivors of the first mutant run: the ring reset
synchronizer's ``test_mode`` stuck at 0, and an inverted bit of the MBIST
pattern register in one partition.

3 Open
======

Three mutants survive at the top. A credit count of the pass control that
loses its reset is restored by its ``flushed`` flag one edge later, which an
ABC proof of ``sic_pass_ctrl`` alone finds equivalent. An inverted clock at
one merge clock gate writes the same data half a cycle early in a zero-delay
simulation. A fail address of memory 5 read without its flag shows only
while DONE is clear, where the interface leaves the registers undefined. The
gate-level runs of the bench were not part of this record.
