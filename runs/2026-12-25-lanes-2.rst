.. ===========================================================================
.. 2026-12-25-lanes-2.rst  The RTL bench at two lanes
.. ===========================================================================

===========================
The RTL Bench at Two Lanes
===========================

1 Run
=====

The block is built at ``LANES`` 1. The specification (section 4.7) also
accepts 2, and the lane check elaborates it, so the RTL bench was run once at
two lanes (run lanes-2). The value is a constant of ``sic_pkg``, which the
partition and the top both read, and the bench holds its own copy for the
figure it prints. Neither can be set from the command line, so the run used
a copy of commit dc4835a (whose RTL, bench and cases equal those of release
1.0, ddfab12) with those two lines set to 2. The repository still holds
``LANES`` 1.

::

   S=/var/cache/muntjac-sic/h-review
   git archive HEAD rtl tb tests design.json designs | tar -x -C $S/src
   cd $S/src
   sed -i 's/^  localparam int LANES = 1;$/  localparam int LANES = 2;/' rtl/sic_pkg.sv tb/sic_tb.sv

The bench was built by Verilator 5.046 with the options of the sign-off
bench build (``--timing``, ``--x-initial unique``, ``--x-assign unique``,
``-DFUNCTIONAL``, ``-O1``), from the files of ``design.json``, the SRAM
models, the fault package and ``tb/sic_tb.sv``. The clock gate took the latch
model ``tb/scan/ICGx1_ASAP7_75t_R.sv``. Sign-off's clock and reset probe was
not compiled in, because it only reports clock periods and reset lengths to
sign-off. The build took 3 minutes at two threads. Each of the twelve runs
of ``design.json`` was made with the same binary, in at most 5 s each:

::

   $S/obj/bench +verilator+seed+1 +test=NAME [+seed=N] +period_ns=1

The memory wrappers' assertions (``single_access``, ``test_owns_macro``)
were live in every run. Verilator 5.046 evaluates concurrent assertions
without ``--assert``, as a property that fails by construction showed when it
was built with the same Verilator in the scratch folder and stopped with
``Assertion failed``.

2 Results
=========

All twelve runs pass at two lanes, every output beat bit exact against the
model. The workload run gives the symbol period and latency below.

::

   test workload, seed 1, clk period 1.000 ns
   case workload: 7680 beats, 320 words, 1 ring events, 3840 expected output lines, 1 alternatives
   case workload: 3840 output beats in 8 symbols match, alternatives 0001
   FIGURE lanes 2
   FIGURE symbol_cycles 1440
   FIGURE latency_cycles 1132
   BENCH PASS

Every run passed at both lane counts. Their figures are compared with those
of the release below, and a dash marks a run that prints none.

============================  =====================  =====================  ==========================
Run                           Two lanes (lanes-2)    One lane               Limit at one / two lanes
                                                     (top-signoff-12)
============================  =====================  =====================  ==========================
workload, ``symbol_cycles``   1,440                  2,880                  2,880 / 1,440
workload, ``latency_cycles``  1,132                  2,571                  2,900 / 1,460
latency                       1,009                  1,997                  2,900 / 1,460
subbands                      1,008                  1,996                  2,900 / 1,460
backpressure, seed 3          ``-``                  ``-``                  ``-``
slots                         1,132                  2,571                  2,900 / 1,460
smp_last                      1,009                  1,997                  2,900 / 1,460
coef_rules                    1,132                  2,571                  2,900 / 1,460
resets                        1,132                  2,571                  2,900 / 1,460
reset_min, seed 5             1,132                  2,571                  2,900 / 1,460
mbist, ``mbist_cycles``       18,450                 18,450                 40,000
mbist_stuck                   18,450                 18,450                 40,000
mbist_traffic                 ``-``                  ``-``                  ``-``
============================  =====================  =====================  ==========================

The symbol period of 1,440 cycles is exactly ``3 x 960 / 2``, so the passes
ran back to back and pass 1 never waited for samples. At two lanes a pass reads macros A and B on alternate
cycles, so no cycle is free for both halves of a beat, and the split write
of review finding R1 is what holds the period there. The latency of 1,132
cycles is 8 under the plan's 1,140 and 328 under the limit, close to the
one-lane margin of 329.

The same build and runs at ``LANES`` 1, on an unchanged copy (run
lanes-1), gave the workload figures of top-signoff-12, 2,880 and 2,571
cycles, so the build differs from sign-off's bench only in the lane count.
``scripts/check_lanes.sh`` on that copy, with ``WORK_DIR`` in the scratch
folder, printed the following lines.

::

   LANES=1 elaborates
   LANES=2 elaborates
   LANES=3 rejected by the lane check
   LANES=4 rejected by the lane check
   lanes check passed

3 Not Run
=========

Two lanes is exercised on the RTL only. It was not synthesized beyond the
first synthesis (47,883 cells flat, lanes-synth), nor placed, routed, timed,
measured for power or simulated as a netlist, and ``signoff`` was not run on
it, so it has no coverage, mutants or gate-level runs. Each run used one
seed, as ``design.json`` gives it. The copy is not kept in the repository.
