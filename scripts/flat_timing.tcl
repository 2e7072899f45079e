# ============================================================================
# flat_timing.tcl  Flat setup and hold across top and partitions
# ============================================================================

# Run in sta for one mode (SIGNOFF_MODE) and one corner (FLAT_CORNER), with
# the files named in FLAT_TOP_NETLIST, FLAT_PART_NETLIST, FLAT_TOP_SPEF and
# FLAT_PART_SPEF. flat_timing.sh runs every mode and corner. clock_report.tcl
# sources this file with flat_load_only set to read the same flat design.

set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$name: $path is missing or empty"
  }
  return $path
}

set corner       [setting FLAT_CORNER slow]
if {$corner ni {slow fast}} {
  fail "FLAT_CORNER is $corner, not slow or fast"
}
set top_netlist  [input_file FLAT_TOP_NETLIST]
set part_netlist [input_file FLAT_PART_NETLIST]
set top_spef     [input_file FLAT_TOP_SPEF]
set part_spef    [input_file FLAT_PART_SPEF]

# ============================================================================
# Libraries
# ============================================================================

# The partition's flow settings list every cell of both levels: the three
# Vt flavours and both memories. The partition's own views are never read,
# so sic_part can only link as the module of its netlist.
set lib_variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
if {[catch {exec make --no-print-directory -C $flow_home DESIGN_CONFIG=$root/flow/sic_part/config.mk \
              print-$lib_variable} printed]} {
  fail "cannot list the $corner libraries: $printed"
}
set libraries [lrange [lindex [split $printed \n] end] 1 end]
if {![llength $libraries]} {
  fail "no $corner libraries in the partition's flow settings"
}
# The platform libraries warn thousands of times of timing groups on output
# pins (message 1212), which the timer ignores
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_verilog $part_netlist
read_verilog $top_netlist
link_design muntjac_sic

set parts [get_cells -quiet -filter "ref_name == sic_part" *]
if {[llength $parts] != 4} {
  fail "[llength $parts] sic_part instances in $top_netlist, 4 expected"
}

# A partition that linked as a black box has no cells below it
set part_names {}
foreach part $parts {
  set name [get_full_name $part]
  set children [$part child_iterator]
  set linked [$children has_next]
  $children finish
  if {![get_property $part is_hierarchical] || !$linked} {
    fail "$name is not linked to the netlist of sic_part"
  }
  lappend part_names $name
}
set part_names [lsort -dictionary $part_names]

read_spef $top_spef
foreach name $part_names {
  read_spef -path $name $part_spef
}

# Every driver with a load must be annotated. A partition SPEF read at the
# wrong path leaves its whole partition on wire-load estimates.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set examples {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  # An input port drives the net of its own name
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $driver]
  }
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    continue
  }
  incr unannotated
  if {[llength $examples] < 3} {
    lappend examples $driver
  }
}
puts [format "flat design: %d partitions (%s), %d instances, %d loaded drivers without parasitics%s" \
        [llength $part_names] [join $part_names ", "] [llength [get_cells -hierarchical -quiet *]] \
        $unannotated [expr {$unannotated ? ", e.g. [join $examples {, }]" : ""}]]
set problems {}
if {$unannotated} {
  lappend problems "$unannotated loaded drivers without parasitics"
}

if {[info exists flat_load_only]} {
  return
}

# ============================================================================
# Constraints
# ============================================================================

# Only the top's constraints apply, with the port budgets counted from the
# mean arrival of the built tree, as at sign-off
set mode [setting SIGNOFF_MODE]
set ::clock_tree_built 1
read_sdc [file join $root constraints muntjac_sic.sdc]
set_propagated_clock [all_clocks]

# ============================================================================
# Setup and hold
# ============================================================================

set path_count [setting FLAT_PATHS 5]
set rows {}
foreach {check delay} {setup max hold min} {
  # The timer returns about 1e30 s where no path is constrained
  set wns [sta::worst_slack_cmd $delay]
  if {abs($wns) > 1.0} {
    fail "no constrained $check path in mode $mode"
  }
  set wns [sta::time_sta_ui $wns]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  if {$wns < 0} {
    lappend problems "$check slack [format %.1f $wns] ps"
  }
  set paths {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $path_count -sort_by_slack] {
    lappend paths [list [get_property $path_end slack] \
                        [get_full_name [get_property $path_end startpoint]] \
                        [get_full_name [get_property $path_end endpoint]]]
  }
  lappend rows $check $wns $tns [lrange [lsort -real -index 0 $paths] 0 [expr {$path_count - 1}]]
}

# ============================================================================
# Report
# ============================================================================

puts ""
puts "flat timing: mode $mode, $corner corner"
puts ""
puts [format "  %-6s %10s %12s" check "WNS (ps)" "TNS (ps)"]
foreach {check wns tns paths} $rows {
  puts [format "  %-6s %10.1f %12.1f" $check $wns $tns]
}
foreach {check wns tns paths} $rows {
  puts ""
  puts "  worst $check paths"
  puts [format "    %9s  %-60s  %s" "slack" "startpoint" "endpoint"]
  foreach path $paths {
    lassign $path slack start end
    puts [format "    %9.1f  %-60s  %s" $slack $start $end]
  }
}
puts ""
foreach problem $problems {
  puts "FAIL: $problem"
}
set status [expr {[llength $problems] ? "FAIL" : "PASS"}]
lassign $rows - setup_wns setup_tns - - hold_wns hold_tns
puts [format "RESULT %s %s setup %.1f %.1f hold %.1f %.1f %s" \
        $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $status]
exit [expr {$status eq "PASS" ? 0 : 1}]
