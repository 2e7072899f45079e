.. ===========================================================================
.. design_review.rst  Design review findings and their coverage
.. ===========================================================================

===========================
Muntjac-SIC Design Review
===========================

1 Findings
==========

The architecture plan was reviewed against the requirements before design
work began. Concrete cases were worked through the plan in normal operation,
at its limits, under errors and across mode changes, and its area, timing,
clock and power budgets were recomputed. The coefficient-set, MBIST-start and
leakage-clear rules that the specification added afterwards were reviewed in
the same way. Only faults that could be shown with a failing case are
recorded.

Each finding is listed below with its failing case, its severity, the fix as
the Muntjac-SIC Specification and the Muntjac-SIC Interface Specification now
state it, and the test or run that covers it. Tests are runs of the block
testbench, selected by ``+test=NAME``. The status names the run that gave
it (see the run records). The block is built at ``LANES`` 1, and every
figure is at one lane unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 32 18 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - High
     - Sustained workload. Under the latency limit the last samples of the
       next symbol arrive while its pass 1 already reads the same bank, and a
       192-bit beat needs macros A and B in one cycle. Worked on the plan at
       two lanes, where a pass reads A and B on alternate cycles, about the
       last 450 samples meet pass 1, so either pass 1 stretches to about 600
       cycles (a symbol period of about 1,560 against 1,440) or the loader
       stalls all four partitions. At one lane, as built, a pass reads each
       macro in one cycle of four, so a whole beat would still wait in half
       the cycles of its RB's burst and stall the sample port, although the
       symbol period would hold.
     - Each beat is split into its A and B halves, and each half is written in
       a cycle in which no pass reads that macro, through a write queue whose
       slots each half shares between the banks (8 a half at two lanes, 6 at
       one). The load pointer counts subcarriers whose two halves are
       both written. Every memory wrapper asserts at most one access a cycle
       (specification, sections 3.1 and 3.2).
     - ``+test=workload`` at full input rate with the wrapper assertions.
       At one lane ``symbol_cycles`` must be at most 2,880 and
       ``latency_cycles`` at most 2,900, at two lanes 1,440 and 1,460.
     - Passing: 2,880 and 2,571 cycles at one lane in part-signoff-15 and
       top-signoff-21. 1,440 and 1,132 cycles at two lanes in lanes-2 (RTL
       only, release 1.0's loader). The loader's queue at both lane counts:
       ``make part-bench`` (two symbols' RBs back to back, 18 of 18 runs
       bit exact) and ``make loader-stress`` (at most 7 of 8 slots at two
       lanes, 4 of 6 at one)
   * - R2
     - High
     - ``LANES`` set to 4, which the requirements accept. The latency limit
       becomes 740 cycles, but pass 3 makes four subcarriers a cycle for an
       output of two a beat, so the last beat leaves at about 760 cycles or
       later. The input port alone needs 960
       cycles a symbol, the merge would need about 20,000 flops, and the
       staging copy finds no free coefficient-memory cycles.
     - ``LANES`` is 1 or 2, for the port-rate reason of the specification
       (section 4.7), and elaboration stops on any other value. The value is
       the default of ``sic_pkg``, which the top also reads and never
       overrides. It is 1, the count nearer 25,000 cells at the first
       synthesis (34,494 cells at one lane and 47,883 at two, lanes-synth).
       The cell count as built is reported against the estimate
       (specification, section 4.8).
     - Lanes elaboration check (``make lanes-check``, a step of
       ``make ci``), which must pass for 1 and 2 and stop on the lane check
       for 3 and 4. ``+test=workload`` at the default, and the bench once
       at two lanes.
     - Passing: lane check in the CI rehearsal of fe7c77d and with lanes-2.
       Workload at one lane in part-signoff-15 and top-signoff-21, and all
       twelve bench runs at two lanes in lanes-2
   * - R3
     - High
     - Slot change in the sustained workload. The first symbol of the new
       slot is admitted while the previous symbol still runs its passes, so a
       single core-wide apply point slices part of the old symbol at the new
       QAM order (for example RBs 76 to 79 of pass 2 as QPSK instead of
       256-QAM), changes its ``c`` update, swaps its weights, or cuts its
       output when ``NUM_RB`` drops.
     - At the first admitted beat of a symbol the applied ring values, the
       leakage clear, the output enable and the ``{w, h}`` bank select are
       copied into the context of its bank. The loader, sequencer, slicer,
       correlator update and merge each use the context of their own symbol
       (specification, section 4.1).
     - ``+test=slots``: a slot boundary every two symbols, changing QAM order,
       ``NUM_RB`` (80, 5, 1, 79), pass count (3, 1, 2), step sizes and
       weights, with ring updates before, on and after the ``smp_slot``
       beat. Bit exact against the reference model.
     - Passing: slots, part-signoff-15 and top-signoff-21
   * - R4
     - High
     - Ring-to-core transfer by a toggle synchronizer. After two updates a
       core reset alone sees no toggle edge, so the core runs on its defaults
       while the ring reads back the programmed values. With ``NUM_RB``
       programmed to 50 and the core back at 80, pass 1 waits for RB 50
       forever and ``smp_ready`` never rises. After an odd number of updates a
       ring reset alone makes a false update.
     - Four-phase request and acknowledge with held data, idle at both ends in
       reset. A ring reset alone leaves the applied values. After a core reset
       the core requests a full copy and holds ``smp_ready`` and
       ``coef_ready`` low until it arrives (specification, sections 5.2 and
       5.3). An early or late ``smp_last`` closes the symbol and sets
       ``SMP_ERR`` (section 4.3).
     - ``+test=resets`` (each reset alone, in mid-traffic, after an odd and an
       even number of updates, and an access in the first cycle after each
       reset), ``+test=reset_min`` (minimum lengths alone and together, from a
       random state and in every cycle of the handshake), ``+test=smp_last``.
     - Passing: resets, reset_min and smp_last, part-signoff-15 and
       top-signoff-21
   * - R5
     - High
     - ``tap_trst_n`` synchronized like the other resets while ``tap_tck`` is
       stopped, as it is in mission mode. The TAP, its instruction register
       and the MBIST start power up random and lie outside the scan chains, so
       a random start can take all 22 macros during traffic, and a four-state
       simulation shows the collar selects and the ready outputs unknown.
     - ``tap_trst_n`` clears the TAP controller, its instruction register and
       the MBIST control bits asynchronously, with asynchronous-clear flops
       (``DFFASRHQNx1``). ``rst_n`` clears the core side of the start
       (specification, section 5.3).
     - ``scripts/reset_xsim.sh``: four-state Icarus run with ``tap_tck`` held
       at 0 and ``tap_trst_n`` pulsed. TAP in Test-Logic-Reset, MBIST idle, no
       control output unknown, then traffic that matches the model.
     - Passing: ``reset-xsim`` step of ``make signoff`` on release 1.3's top-route-18
   * - R6
     - High
     - MBIST started from the TAP in mid-traffic, or aborted by
       ``tap_trst_n`` inside an element. March C- leaves background patterns
       in both ``{w, h}`` banks, in every ``c`` word and in the staging set,
       which all stay marked valid, so later symbols are equalized with
       pattern weights and no status shows it.
     - A start flushes the core first (specification, section 6.2). A run
       that completes or is aborted marks both coefficient banks, the staging
       set and the leakage estimate invalid and sets ``BIST_DIRTY``. Beats are
       then discarded until ``smp_slot``, and the output stays off until a
       slot start whose ``{w, h}`` bank is valid has taken a leakage clear.
     - ``+test=mbist_traffic``: runs started during pass 2 and aborted inside
       an element, each followed by traffic. No beat accepted or sent during
       the run, ``BIST_DIRTY`` set, model match after the new set.
       ``+test=mbist`` and ``+test=mbist_stuck`` for the run itself.
       ``+test=leak_invalid``: a slot on a bank left invalid by a core
       reset or a run takes no clear, and the next slot with a new set
       matches the model whatever the old set or the patterns were.
       ``+test=mbist_reset_read``: a core reset during a status read never
       shows a failed run as passed.
     - Passing: mbist_traffic, mbist, mbist_stuck, leak_invalid and
       mbist_reset_read, part-signoff-15 and top-signoff-21
   * - R7
     - Medium
     - IR-drop limit split as 1.8 % at the top and 0.6 % in a partition,
       with one feed point per bump. At about 1.6 W/mm2 the top drop is
       estimated at 2.7 % even with each rail's bumps 50 um apart. With VDD
       and VSS in one array the bumps of a rail lie further apart, so the top
       share would be missed, while a partition's own drop is estimated at
       about 0.2 %.
     - The limit is split as 2.0 % at the top and 0.4 % in a partition, as
       the sign-off limits of the two levels state (specification, section
       9.3). The bump map is fixed with
       VDD and VSS in alternate columns at 50 um pitch, and each bump feeds
       every M9 strap of its rail under its pad (section 9.2).
     - Sign-off ``drop`` and ``ir`` on the routed top and partition, and
       the partition fed at the top's crossings (``ir-crossings-part``). An early
       top run on the floorplan with the synthesized power and the bump map.
     - Passing in release 1.3: partition VDD 0.292 % and VSS 0.345 %
       against 0.4 % (part-signoff-15), top VDD 1.64 % and VSS 1.59 %
       against 2.0 % (top-signoff-21). Fed only at the top's M7 crossings
       (``ir-crossings-part``, the same points on top-route-18, specification section 9.3),
       the partition reads VDD 0.292 % and VSS 0.359 % in every copy
       against its 0.4 % share (0.403 to 0.442 % and 0.387 to 0.433 % in
       release 1.1, open then); the whole path stays within 2.4 % (at most
       1.95 %). The MBIST run draws less than the
       workload in each partition (45.78 against 56.82 mW) and in the
       block (``mbist-power``). The partition
       has passed since part-signoff-6, once the hold repair used the delay
       cells (0.404 % in part-signoff-4 and part-signoff-5, at a block of
       BUFx2 hold buffers beside a bank 0 SRAM). The top has passed with the
       denser M8 and M9 mesh since top-signoff-4
   * - R8
     - Medium
     - Partition outline of 86 x 230 um sized for 54 % with the synthesized
       cells. Scan, clock tree and repair add 8 to 24 %, and about 2,500 hold
       buffers follow on the SRAM inputs, so the routed partition lands at 56
       to 59 %.
     - The outline is sized for 54 % after routing, from the macro area, the
       scan netlist's cell area with 24 % growth, and five hold buffers on
       each of about 500 SRAM input pins (specification, section 7.2). It is
       recomputed after the first placed run and fixed at RTL freeze.
     - Utilization of the routed ``sic_part``, at most 54 %.
       ``scripts/check_floorplan.tcl`` on the placed partition.
     - Passing: routed 53.1 % (53.06 %) at 103.356 x 274.320 um in
       part-route-14 (``phys-report`` of release 1.3, whose loader is 1,510
       cells smaller), 53.91 % in release 1.2. Hold is repaired by the delay
       cells (4,938 hold buffers after the tree, 5,362 in release 1.2,
       against 8,144) at a hold margin of 14 ps. part-route-4 and its repeat
       part-route-6 had 54.1 %, and part-route-3 53.6 % at an 8 ps margin.
       Constants folded in synthesis gave 50.2 % (part-route-5), but that
       netlist fails the comparison with the RTL, so it is not adopted
   * - R9
     - High
     - A set completed just after a slot start is copied into the bank that
       is not current. That bank still holds the weights of the previous
       slot's last symbol, which is in passes 2 and 3, so its later RBs would
       be equalized with the new weights.
     - A set is copied only into a bank that no loading or processing
       symbol's context selects and in which no earlier copied set waits.
       ``coef_ready`` stays low from ``coef_last`` until the copy has finished
       (specification, section 3.5, rule 1).
     - ``+test=coef_rules``
     - Passing: coef_rules, part-signoff-15 and top-signoff-21
   * - R10
     - High
     - MBIST started in mid-symbol, or while ``out_ready`` is held low. A
       start granted only after the core has drained waits for samples that
       may never come, or for a merge that never empties, so the run is never
       granted.
     - The start flushes the core instead of draining it. Both input ports go
       not ready, partial symbols, passes, queued sets and the merge are
       dropped, and an output beat already offered stays stable until it is
       taken (specification, section 6.2).
     - ``+test=mbist_traffic``
     - Passing: mbist_traffic, part-signoff-15 and top-signoff-21
   * - R11
     - High
     - ``coef_last`` accepted a few cycles before the ``smp_slot`` beat. The
       copy into the partitions takes at least 160 cycles, so the first RBs of
       the slot would read a bank that holds partly old and partly new words.
     - At the slot beat the slot takes a set completed since the last slot
       start, and ``smp_ready`` is held low until that set's copy has
       finished. The bank select then flips (specification, section 3.5,
       rule 2).
     - ``+test=coef_rules``
     - Passing: coef_rules, part-signoff-15 and top-signoff-21
   * - R12
     - Medium
     - A leakage clear with no defined extent. Copied into every symbol's
       context it would zero the estimate at each symbol of the slot, so the
       estimate never builds up. Written into the coefficient memory it would
       take cycles from the passes, and an update still in flight from the
       previous symbol could write an old estimate back after it.
     - The clear acts once, at the first symbol of the slot that takes the
       update. Each partition sets a zero flag per local RB, and ``c`` reads as
       zero while it is set. An update written by that symbol or a later one
       clears the flag, and one still in flight from an earlier symbol leaves
       it set (specification, section 2.4).
     - ``+test=coef_rules``
     - Passing: coef_rules, part-signoff-15 and top-signoff-21

2 Minor Point
=============

The latency plan first allowed 6 cycles from the sample pin to the buffer
write. The samples of partition 3 pass the input register, four register
stages in the north strip, the partition edge register and the write queue
before they are written, so the segment now counts 20 cycles. With the
admission lead of 600 cycles the planned total at one lane is 2,580 cycles
(specification, section 4.6), which leaves 320 cycles against the limit of
2,900. At two lanes the same segments give 1,140 cycles against 1,460,
because the rest of pass 1 after the last sample takes 120 cycles and passes
2 and 3 take 960.
``+test=latency`` and ``+test=workload`` cover it through ``latency_cycles``.
The measured figures are given in the table below.

=========  =======  ========  ========  ==========================================
Lanes      Limit    Plan      Worst     Run
=========  =======  ========  ========  ==========================================
1 (built)  2,900    2,580     2,571     part-signoff-15, top-signoff-21 (workload)
2          1,460    1,140     1,132     lanes-2 (workload, RTL only)
=========  =======  ========  ========  ==========================================
