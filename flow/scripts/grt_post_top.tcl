# ============================================================================
# grt_post_top.tcl  Top repair of slew and setup on global-route parasitics
# ============================================================================

# The flow's own repair after global routing is skipped
# (SKIP_INCREMENTAL_REPAIR), because its hold repair did not converge in the
# south strip. Slew, capacitance, setup and a few hold misses are repaired
# here on the global-route parasitics.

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

# Each region's mean register arrival is read on the global-route
# parasitics at the slow corner, plus the region's measured offset from this
# estimate to the routed extraction (CLOCK_ROUTE_OFFSETS). The estimate
# prices every clock wire at the layer's default capacitance, while the
# extraction sees the clock nets' doubled spacing and the shorter routed
# leaves, so the top's regions arrive earlier routed than estimated, by up
# to some 60 ps. Each region more than half a delay buffer
# before the latest gets delay buffers ahead of its root, at most four a
# round and two rounds, the new nets routed incrementally.
source $::env(FLOW_SCRIPTS)/region_means.tcl
set grt_block [ord::get_db_block]
set grt_units [$grt_block getDbUnitsPerMicron]
set grt_regions [region_table grt_block_pins grt_latency]
if {[info exists ::env(CLOCK_ROUTE_OFFSETS)]} {
  source $::env(CLOCK_ROUTE_OFFSETS)
}
proc grt_offset {region} {
  if {[info exists ::clock_route_offset($region)]} { return $::clock_route_offset($region) }
  return 0.0
}
proc grt_means_text {means} {
  lmap {region mean} $means { format "%s=%.1f%+.1f" $region $mean [grt_offset $region] }
}

if {[dict size $grt_regions]} {
  set means [dict create]
  set routed [dict create]
  dict for {region entry} $grt_regions {
    set mean [region_mean $region $grt_regions $grt_block_pins $grt_latency]
    dict set means $region $mean
    dict set routed $region [expr {$mean + [grt_offset $region]}]
  }
  set target [tcl::mathfunc::max {*}[dict values $routed]]
  # A BUFx4 ahead of a region root adds 24 to 26 ps at the slow corner
  set gain 25.0
  set added 0
  for {set round 0} {$round < 2} {incr round} {
    puts [format "grt_post_top: region means with routed offsets, round %d, target %.1f ps: %s" $round $target \
      [grt_means_text $means]]
    set counts [dict create]
    dict for {region mean} $routed {
      set gap [expr {$target - $mean}]
      if {$gap < 0.5 * $gain} continue
      dict set counts $region [expr {min(4, max(1, int($gap / $gain + 0.5)))}]
    }
    if {![dict size $counts]} break
    # The buffers go in through the resizer (insert_buffer), which keeps the
    # parasitics up to date. Made directly in the database, the new nets
    # stayed marked invalid and the next repair stopped on EST-0104.
    dict for {region count} $counts {
      set root [dict get $grt_regions $region root]
      set root_name [$root getName]
      lassign [$root getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set name clkregion_grt_${round}_${index}_$region
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $root_name/A] \
          -location [list [expr {double($x) / $grt_units}] [expr {double($y) / $grt_units}]] \
          -buffer_name $name -net_name ${name}_net]
        # The resizer adds a number to both names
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
      set mean [region_mean $region $grt_regions $grt_block_pins $grt_latency]
      lappend gains [expr {($mean - [dict get $means $region]) / $count}]
      dict set means $region $mean
      dict set routed $region [expr {$mean + [grt_offset $region]}]
    }
    set gain [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
  }
  puts [format "grt_post_top: %d region delay buffers on global-route parasitics, region means with routed offsets %s ps" \
    $added [grt_means_text $means]]
  grt_post_report "after the region balance"
}

# Repair aims 35 % under the slew limit, since legalization moves the new
# buffers and detailed routing lengthens wires
set ::env(SLEW_MARGIN) 35
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
grt_post_report "after repair_design"

# Buffer removal would take the hold buffers of the tree step too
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

# ----------------------------------------------------------------------------
# Long wires
# ----------------------------------------------------------------------------

# Nets between the south and north strips cross the partitions in one wire
# of about 275 um, since the channels hold no cells. At the default rule
# most of such a net's capacitance is coupling to its neighbours, and its
# far end can break the 320 ps slew limit once extracted, while the
# estimate here reads it well inside. Every signal net whose pins span more
# than LONG_NET_SPAN um in x and y together gets a rule of double spacing
# on M4 to M7, which the detailed router follows. Double width is not used,
# because the layers allow only the widths of their width tables and the
# router leaves violations on it.
create_ndr -name LONG_WIRE -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set long_rule [$grt_block findNonDefaultRule LONG_WIRE]
set long_nets 0
foreach net [$grt_block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
  set box [$net getTermBBox]
  set span [expr {double([$box dx] + [$box dy]) / $grt_units}]
  if {$span <= $::env(LONG_NET_SPAN)} continue
  $net setNonDefaultRule $long_rule
  incr long_nets
}
puts "grt_post_top: $long_nets signal nets over $::env(LONG_NET_SPAN) um on the long-wire rule"
