.. .. list-table::
   :header-rows: 1

   * - Check
     - Good input
     - Bad input
   * - ``scripts/check_lanes.sh``
     - Passed: LANES 1 and 2 elaborate, 3 and 4 stop on ``sic_part_lanes_must_be_1_or_2``
     - Lane check removed from a copy of ``sic_part``: FAIL for 3 and 4
   * - ``scripts/reset_xsim.sh``
     - Passed in 20 s: no unknown control output, 126 output beats match the model
     - ``tap_tdo`` without its asynchronous clear, and a missing reset of ``cfg_error_flag``: exit 1 on each
   * - ``scripts/check_floorplan.tcl``
     - Passed on both placed levels
     - Partition with one macro turned R90: 2 failures, exit 2
   * - ``flow/scripts/gpl_check.tcl``
     - Passed in every mode on the partition
     - SDC naming a port that does not exist, and a flop with its supply pin off the supply net: FAIL on each

2 Not Run
=========

The scan shift simulation, flat timing, clock insertion, utilization after
routing and the IR scripts do not exist yet.
