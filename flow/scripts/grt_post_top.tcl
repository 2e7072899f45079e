# ============================================================================
# grt_post_top.tcl  Top repair of slew and setup on global-route parasitics
# ============================================================================

# The top skips the flow's repair after global routing (SKIP_INCREMENTAL_REPAIR),
# whose hold repair ran for over 30 minutes in the south strip without
# converging (top-route-1), with thousands of hold misses from the tree of
# that pass. Without any repair there, the routed top broke the slew limit
# at 125 pins (worst 1,078 ps) and setup by 235.5 ps at the slow corner
# (top-route-3, sign-off). This hook repairs slew, capacitance and setup on
# the global-route parasitics, and hold where few endpoints miss it.

proc grt_post_report {stage} {
  puts "grt_post_top: $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

estimate_parasitics -global_routing
grt_post_report "before repair"

# ----------------------------------------------------------------------------
# Regions balanced again on global-route parasitics
# ----------------------------------------------------------------------------

# After the tree the regions of the register tree (cts_regions.tcl) were
# balanced on the placement estimate, which prices every clock wire on M5.
# Routed, the wires through the channels take M7, and in top-route-5 the
# north strip arrived about 60 ps before the rest. Here each region's mean
# register arrival is read again on the global-route parasitics at the slow
# corner, and each region more than half a delay buffer before the latest
# gets delay buffers ahead of its root, at most four a round and two
# rounds, the new nets routed incrementally. The blocks take part as one
# region (B), their mean register arrival read as in cts_top.tcl, and the
# north strip's regions, which the tree step leaves out of its target, are
# balanced to the rest only here.
proc grt_region_registers {root} {
  set registers {}
  set nets [list [[$root findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}

proc grt_region_mean {registers} {
  set sum 0.0
  foreach name $registers {
    set sum [expr {$sum + [get_property [get_pins $name/CLK] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# The blocks' mean register arrival: the mean arrival at their clock pins
# plus their own mean insertion, written with their views
proc grt_block_mean {pins latency} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins] + $latency}]
}

set grt_block [ord::get_db_block]
set grt_units [$grt_block getDbUnitsPerMicron]
set grt_regions [dict create]
foreach inst [$grt_block getInsts] {
  if {![regexp {^clkregion_(S[0-3]|W|N[0-3]?)$} [$inst getName] -> region]} continue
  set registers [grt_region_registers $inst]
  if {[llength $registers]} {
    dict set grt_regions $region [dict create root $inst registers $registers]
  }
}
# The blocks join the balance as region B, with delay buffers ahead of
# their trunk's root (cts_top.tcl)
# (The flow sources this hook inside a procedure, so the procedures below
# take everything as arguments.)
set grt_block_pins {}
set grt_latency 0.0
set grt_trunk_root [$grt_block findInst clktrunk_root]
if {$grt_trunk_root ne "NULL" && [dict size $grt_regions]} {
  source $::env(CTS_BLOCK_LATENCY)
  set grt_latency $block_latency(slow)
  # The block clock pins hang on the trunk's leaves
  foreach net [$grt_block getNets] {
    if {![string match clktrunk_leaf_*_net [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $::env(CTS_TRUNK_MASTERS)} {
        lappend grt_block_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $grt_block_pins] != 4} {
    error "grt_post_top: expected four block clock pins, found [llength $grt_block_pins]"
  }
  dict set grt_regions B [dict create root $grt_trunk_root registers {}]
}
proc grt_mean {region regions pins latency} {
  if {$region eq "B"} { return [grt_block_mean $pins $latency] }
  return [grt_region_mean [dict get $regions $region registers]]
}

if {[dict size $grt_regions]} {
  set means [dict create]
  dict for {region entry} $grt_regions {
    dict set means $region [grt_mean $region $grt_regions $grt_block_pins $grt_latency]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  # A BUFx4 ahead of a region root added 24 to 26 ps at the slow corner in
  # a trial on the placed top (round 0 of trial n1: 16 buffers); at the
  # 20 ps first guessed, a region 72 ps early took four and overshot the
  # target by 27 ps
  set gain 25.0
  set added 0
  for {set round 0} {$round < 2} {incr round} {
    puts [format "grt_post_top: region means, round %d, target %.1f ps: %s" $round $target \
      [lmap {region mean} $means {format %s=%.1f $region $mean}]]
    set counts [dict create]
    dict for {region mean} $means {
      set gap [expr {$target - $mean}]
      if {$gap < 0.5 * $gain} continue
      dict set counts $region [expr {min(4, max(1, int($gap / $gain + 0.5)))}]
    }
    if {![dict size $counts]} break
    # The buffers go in through the resizer (insert_buffer), which keeps the
    # parasitics up to date: made directly in the database after the first
    # estimate, the new nets stayed marked invalid, and the next repair
    # stopped on EST-0104 (inconsistent parasitics state) in a trial
    dict for {region count} $counts {
      set root [dict get $grt_regions $region root]
      set root_name [$root getName]
      lassign [$root getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set name clkregion_grt_${round}_${index}_$region
        # The resizer adds a number to both names
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $root_name/A] \
          -location [list [expr {double($x) / $grt_units}] [expr {double($y) / $grt_units}]] \
          -buffer_name $name -net_name ${name}_net]
        set buffer [$grt_block findInst [get_full_name $buffer]]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
      }
      incr added $count
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_region_balance_$round.rpt
    estimate_parasitics -global_routing
    set gains {}
    dict for {region count} $counts {
      set mean [grt_mean $region $grt_regions $grt_block_pins $grt_latency]
      lappend gains [expr {($mean - [dict get $means $region]) / $count}]
      dict set means $region $mean
    }
    set gain [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
  }
  puts [format "grt_post_top: %d region delay buffers on global-route parasitics, region means %s ps" $added \
    [lmap {region mean} $means {format %s=%.1f $region $mean}]]
  grt_post_report "after the region balance"
}

# Repair aims 35 % under the slew limit, since legalization moves the new
# buffers and detailed routing lengthens wires: at no margin a trial kept 24
# pins over the limit afterwards, and at 20 % the routed top still broke it
# at 37 pins at the slow corner (top-route-5, worst 445.1 ps at a long-wire
# buffer's input)
set ::env(SLEW_MARGIN) 35
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
grt_post_report "after repair_design"

# Buffer removal would take hold buffers too: in top-route-4 it removed 395
# buffers and took hold from -7.1 to -53.8 ps on these parasitics
repair_timing_helper -setup -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
grt_post_report "after setup repair"

# Legalization after the setup repair moves cells again: slew is repaired
# once more
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design_2.rpt
estimate_parasitics -global_routing
grt_post_report "after the second repair_design"

# Hold: repaired only where few endpoints miss it (GRT_HOLD_ENDPOINTS at
# most), so that the repair stays local
set hold_endpoints [sta::endpoint_violation_count min]
puts "grt_post_top: $hold_endpoints endpoints miss hold"
if {$hold_endpoints > 0 && $hold_endpoints <= $::env(GRT_HOLD_ENDPOINTS)} {
  # With the delay cells, as after the tree (cts_post.tcl)
  set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
  unset_dont_use $hold_cells
  repair_timing_helper -hold
  set_dont_use $hold_cells
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt
  estimate_parasitics -global_routing
  grt_post_report "after hold repair"
  puts "grt_post_top: [sta::endpoint_violation_count min] endpoints miss hold"
}
