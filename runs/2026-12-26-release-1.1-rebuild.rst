.. ===========================================================================
.. 2026-12-26-release-1.1-rebuild.rst  Second clean make signoff of release 1.1
.. ===========================================================================

===================================================
The Second Clean ``make signoff`` of Release 1.1
===================================================

1 Runs
======

Release 1.1 was first built from b3d0a98 (run record
``2026-12-26-release-1.1``). The bench then gained the symbol-buffer read
count of commit 92d93fe, which every sign-off run of both levels reads, so
the release was built again from that commit. One ``make signoff`` ran in a
fresh clone of 92d93fe with an empty build folder, on this machine at the
pinned thread counts (partition 8, top 12, sign-off 3 for the partition and
8 for the top). It started at 04:42 on 2026-12-26 and ended at 09:07
(4 h 25 min). For part of the partition's flow and of the top's, the
machine also ran the proofs and bound checks of section 2 and a CI
rehearsal. Run names:

===============  =============================================================
Run              What it is
===============  =============================================================
part-route-11    ``sic_part`` from synthesis to GDS and its views
top-route-14     ``muntjac_sic`` from synthesis to GDS on part-route-11's views
part-signoff-11  ``signoff run signoff/sic_part.toml --record`` (step
                 ``signoff-part``)
top-signoff-14   ``signoff run signoff/muntjac_sic.toml --record`` (step
                 ``signoff-top``)
release-part-4   ``signoff run signoff/sic_part.toml --release --out
                 build/signoff/release-sic_part`` on part-route-11, 3 threads
release-top-3    ``signoff run signoff/muntjac_sic.toml --release --out
                 build/signoff/release-muntjac_sic`` on top-route-14, 8 threads
===============  =============================================================

As before, the release runs were made from the working checkout with its
build folder pointing at the clean run's build, and ``runs/signoff.csv``
was copied from the clean run's record first.

The second build gave the first build's layouts. Both final netlists and
all partition views are byte-identical to those of part-route-10 and
top-route-13 (partition netlist SHA-1 d8083edc..., top 62ae98e1...). The
GDS and SPEF files of both levels differ only in their time stamps: a
digest of each GDS with the BGNLIB and BGNSTR dates set to zero is equal,
and each SPEF differs in its ``*DATE`` line alone. The logs of the 11
project steps equal the first build's but for run times and paths, and the
pending reason's text in ``ir-crossings-part``, so every physical figure of
the first build's record (sections 4 to 6) stands for release 1.1 as built
here.

2 What Changed Since the First Build
====================================

Symbol-buffer read count (92d93fe)
  The memory model of the symbol buffer counts each partition's reads, the
  case generator writes the count that the specification gives (section
  3.2: a pass reads each macro of its bank once for every subcarrier of
  its RBs), and the bench compares the two at the end of each case. It
  catches the top's mutant 103 in sign-off (run record
  ``2026-12-26-mutants``, section 2).

Mutants outside sign-off (e48543d)
  ``make check-bound`` binds a clock-gate phase check into the sign-off
  bench and catches the top's mutant 20 on a copy of the RTL.
  ``scripts/update_mutant_proof.sh`` proves the partition's mutant 101
  equivalent at one lane. ``make mutant-proofs`` runs the three proofs and
  their broken variants. Both are CI steps. Neither is read by ``make
  signoff``.

Commits after 92d93fe change no flow, constraint, RTL or bench file.

3 Summary
=========

``scripts/signoff_summary.sh`` at the end of ``make signoff``:

::

  step                 result  seconds
  signoff-part         PASS       3406
  scan-shift-part      PASS        209
  ir-crossings-part    OPEN       3769
  signoff-top          PASS       2562
  mbist-power          PASS        571
  flat-timing          PASS        318
  clock-report         PASS        203
  phys-report          PASS          4
  chain-check          PASS          0
  scan-shift-top       PASS       1130
  mbist-netlist        PASS       1874
  reset-xsim           PASS         32
  crossings-check      PASS          4
  signoff sic_part: PASS
  signoff muntjac_sic: PASS
  0 of 13 steps failed, 1 open on the pending list

The run took 33 min longer than the first build, mostly in the partition's
sign-off and in the top's detailed routing, which shared the machine with
the work of section 2.

Sign-off verdicts:

===============  ===================================================================
Run              Verdict
===============  ===================================================================
part-signoff-11  SIGNOFF PASS sic_part: 27 passed; not applicable: lock, frozen,
                 antenna, rebuilt, levels, faults, record
top-signoff-14   SIGNOFF PASS muntjac_sic: 29 passed; not applicable: lock, frozen,
                 antenna, faults, record
release-part-4   SIGNOFF PASS sic_part: 29 passed (lock and record 18 of 18
                 compared); not applicable: frozen, antenna, rebuilt, levels,
                 faults
release-top-3    SIGNOFF PASS muntjac_sic: 31 passed (lock, record 22 of 22, levels
                 and goals 6 of 6 compared); not applicable: frozen, antenna,
                 faults
===============  ===================================================================

4 Figures
=========

Of the 140 figures in the top's sign-off report and the 110 in the
partition's, only these differ from the first build's: the top's control
mutant score, from 90 % to 95 %, and the bench's simulation time. The
figures that changed or that this build measured again are given below.
``ir-crossings-part``, the text of the pending reason. The figures that
changed or that this build measured again are given below.

================================  =====================  =====================
Figure                            First build            Second build
================================  =====================  =====================
Top mutants, all / control        93.3 % / 90 %          93.3 % / 95 %
Top survivors in sign-off         20, 26, 101, 103       20, 26, 101
Partition mutants                 100 % / 95 %           100 % / 95 %
Top setup WNS SS, hold WNS FF     +3.7 / +6.6 ps         +3.7 / +6.6 ps
Flat setup slow, hold fast        +15.9 / +5.2 ps        +15.9 / +5.2 ps
Flat skew slow / fast             96.0 / 62.9 ps         96.0 / 62.9 ps
MBIST whole sequence, netlist     18,440 cycles          18,440 cycles
Partition drop at crossings, max  VDD 0.442 %            VDD 0.442 %
================================  =====================  =====================

5 Release Runs, Hand-off and CI
===============================

``release-part-4`` ran from 06:42 to 07:41 at 3 threads, beside the top's
flow, and ``release-top-3`` from 08:58 to 09:41 at 8 threads, beside the
last steps of the clean run. The partition's record check compared 18 of
18 figures; the top's compared 22 of 22, and ``levels`` read release-part-4's record.

``make handoff HANDOFF_RUN_muntjac_sic=top-route-14
HANDOFF_RUN_sic_part=part-route-11`` in the clean run's checkout wrote the
38 files in 6 min (``runs/2026-12-26-handoff-manifest.txt``, which
replaces the first build's). The LEF, Liberty, latency, netlist, chain and
SDC files have the first build's SHA-1; the GDS and SPEF files differ in
their time stamps alone.

``.ci/run`` from a fresh clone of e48543d with an empty HOME, beside the
top's flow of this build: CI PASS, 12 steps in 875 s (``function-top`` 628
s, ``part-gpl`` 613 s, ``check-bound`` 108 s, ``mutant-proofs`` 74 s).

6 Still Open
============

Every item of the first build's record, section 9, stays open except the
mutants, because the layouts are the same. These are the partition's drop
at the top's crossings (pending row ``sic_part_crossings:ir``), the skew
aim of 85 ps (96.0 ps), the top's SS port skew of 39.3 ps, the worst setup
path through a lockup latch, and the resynthesis once seen on a re-dated
checkout. The partition's utilization passes at 53.97 % against 54 %. Three
of the top's mutants and the partition's one remain survivors in
sign-off's own figure, since sign-off reads neither the proofs nor the
bound check.
