.. ===========================================================================
.. 2026-12-22-bench.rst  First passing bench at both levels
.. ===========================================================================

==============================
Bench on the RTL, Both Levels
==============================

1 Runs
======

``signoff run signoff/muntjac_sic.toml --only lock,design,bench`` and the
same for ``signoff/sic_part.toml`` (the partition is tested where it stands,
in all four instances) ran the twelve bench runs of ``design.json`` on
Verilator. Both passed: 17 of 17 items at the top and 15 of 15 at the
partition, 52 s and 46 s of simulation.

The figures below come from the top's run.

====================.. list-table::
   :header-rows: 1

   * - Run
     - Cause
     - Fix
   * - ``subbands``
     - The first ring write started inside the ring's reset synchronizer, so bit 0 of ``NUM_RB`` was lost
     - The bench waits three ``ring_clk`` cycles after reset
   * - ``smp_last``
     - The status read raced a later, deliberately bad symbol
     - The case generator holds the next symbol
   * - ``coef_rules``
     - A second set completed before the slot took the first, and the RTL took the older set
     - The RTL copies the newest set (specification 3.5)
   * - ``resets``
     - The bench wrote the ring without an update and raced its own case
     - Bench corrected
   * - ``reset_min``
     - Ring noise started with the case's own update and cut it
     - The noise waits for the case's update
   * - ``mbist_traffic``
     - START was updated on the rising TCK edge after Update-DR
     - The TAP updates on the falling edge in Update-DR, as IEEE 1149.1 requires

3 Mutants
=========

``signoff run signoff/muntjac_sic.toml --only mutants`` caught 25 of 30 over
all modules (85 % needed) and 16 of 20 in control logic. The survivors were
read one by one. A pattern bit inverted in one partition's collars and a fail
address read without its flag change nothing at the pins. The credit count of
a partition that is not restored by a flush was reachable: the bench then had
no MBIST run that started with the output stalled. That run was added to
``+test=mbist_traffic`` (specification 6.2, the flush with credits in use).

4 Not Run
=========

Gate-level simulation, coverage and the sign-off checks after synthesis were
not run in this pass.
