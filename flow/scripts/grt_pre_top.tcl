# ============================================================================
# grt_pre_top.tcl  Top global routing: repair allowance, legalizer reach, layers
# ============================================================================

source $::env(FLOW_SCRIPTS)/repair_limit.tcl
source $::env(FLOW_SCRIPTS)/dpl_reach.tcl

# M2 and M3 keep the platform's adjustment (0.25), because a higher one
# overflows and the router then drops the clock nets' non-default rules.
# Above M3 the adjustment is 0.15, to give the north-west corner, where the
# sample inputs meet the north strip, the room that 0.25 leaves short.
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15

# The channels between the partitions hold no cells and no pins, and carry
# only wires between the south and north strips. M2, M3 and M5 are closed
# there, so that these long vertical runs take M7, as they do over the
# partitions, and to avoid long M3 runs whose far ends break the slew limit.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
# The partition's view leaves its core margin free on every layer, and a
# region adjustment does not reach the gcells that a region's edge cuts, so
# the channel is closed from 5 um inside one partition's outline to 5 um
# inside the next, and 2 um short of their north and south edges, which
# carry their pins.
set margin [expr {int(5.0 * $units)}]
set edge [expr {int(2.0 * $units)}]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_BLOCK_MASTER)} continue
  set box [$inst getBBox]
  lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocks [lsort -integer -index 0 $blocks]
for {set index 1} {$index < [llength $blocks]} {incr index} {
  lassign [lindex $blocks [expr {$index - 1}]] -> y0 left y1
  lassign [lindex $blocks $index] right
  set region [lmap value [list [expr {$left - $margin}] [expr {$y0 + $edge}] [expr {$right + $margin}] [expr {$y1 - $edge}]] {
    expr {double($value) / $units}
  }]
  foreach layer {M2 M3 M5} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
  puts "grt_pre_top: M2, M3 and M5 closed in the channel [format {%.2f %.2f %.2f %.2f} {*}$region]"
}
