# ============================================================================
# clock_gates.tcl  Test enables and fanout of the clock gates
# ============================================================================

# Scan shifts through gated registers only if every gate passes the clock
# while shifting, so each gate's test enable must come from scan_en or
# test_mode. The flow stops here otherwise, because the chains would not
# shift.

source $::env(FLOW_SCRIPTS)/scan_clock.tcl

set block [ord::get_db_block]
set gates 0
set fanouts {}
set sources {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set source [scan_clock_port [$inst findITerm SE]]
  if {$source ni {scan_en test_mode}} {
    utl::error FLW 940 "clock_gates: [$inst getName] takes its test enable from '$source'"
  }
  dict incr sources $source
  set clock [scan_clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 941 "clock_gates: [$inst getName] is not clocked from a clock port"
  }
  set gated [[$inst findITerm GCLK] getNet]
  lappend fanouts [expr {$gated eq "NULL" ? 0 : [$gated getITermCount] - 1}]
}
if {$gates} {
  utl::info FLW 942 "clock_gates: $gates gates, test enables [dict keys $sources], fanout [tcl::mathfunc::min {*}$fanouts] to [tcl::mathfunc::max {*}$fanouts]"
}
