.. ===========================================================================
.. 2026-12-22-first-synthesis.rst  Lane count from the first synthesis
.. ===========================================================================

==================================
First Synthesis and the Lane Count
==================================

1 Run
=====

``sic_part`` was synthesized flat with Yosys, ABC's speed script and the
ASAP7 RVT SS Liberty, the macros and the clock-gate cell as black boxes, once
at ``LANES = 1`` and once at ``LANES = 2``. The top was synthesized by the
flow (``make top-synth``) with the partition as a hardened block. The rule of
the specification (section 4.7) takes the lane count that comes nearest to
25,000 cells per partition.

2 Results
=========

The counts are compared with the estimates below.

===============================  =========  ==========  ===========  ========================================
Level                            Cells      Area (um2)  Estimate     Source
===============================  =========  ==========  ===========  ========================================
``sic_part``, ``LANES = 1``      34,494     5,598       25,000       flat Yosys and ABC, this run
``sic_part``, ``LANES = 2``      47,883     7,499       25,000       flat Yosys and ABC, this run
``sic_datapath`` alone, 1 lane   27,119     ``-``       ``-``        unit synthesis, same script
``sic_datapath`` alone, 2 lanes  44,935     ``-``       ``-``        unit synthesis, same script
``sic_part``, ``LANES = 1``      53,349     7,180       25,000       flow synthesis (hierarchical, no ABC), 13,264 buffers and inverters
``muntjac_sic``                  20,150     ``-``       14,000       flow synthesis, partitions as blocks
===============================  =========  ==========  ===========  ========================================

``LANES = 1`` lies 9,494 cells from the estimate and ``LANES = 2`` 22,883, so
the lane count is 1. The sustained symbol period is then 2,880 cycles and the
latency limit 2,900 cycles.

3 Diagnosis
===========

The estimate of 25,000 cells did not foresee the cost of the exact complex
products. At two lanes the datapath makes eight complex multiplies a cycle,
about 2,900 Booth partial-product bits, and a full adder maps to about four
ASAP7 cells. The delay lines for ``e1`` and ``r`` add 1,064 flops at two lanes.

The flow's own synthesis keeps the hierarchy and skips ABC, so it gives more
cells (about 13,000 of them buffers and inverters) than the flat count. The
logic cells, buffers and ties aside, are about 40,000, within the size bar of
1.5 times the partition ceiling of 50,000.

4 What Was Not Checked
======================

The two-lane build was not placed. The partition outline was recomputed from
the one-lane flow synthesis (run record 2026-12-22-placement).
