# ============================================================================
# abstract.tcl  Block views for the level above
# ============================================================================

# Run by ORFS's run target once for each corner, with CORNERS naming that
# corner alone: with several corners loaded, the fast view takes the slow
# clock-to-output and hides hold at the top.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)

# A routed block has its tree: clocks are propagated, and the port budgets
# follow the registers' mean arrival
set spef [file rootname $::env(ODB_FILE)].spef
set ::clock_tree_built [file exists $spef]
set ::env(SDC_VIEWS) 1
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $spef]} {
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# The top's tree allows for the block's own insertion delay, which the arcs
# carry from the clock pin
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(VIEWS_DIR)

# Mean insertion delay of the block's registers, which the top's tree adds
# to the arrival at the block's clock pin
set latency [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_latency_$corner.tcl w]
puts $latency "# Mean register insertion delay of $::env(DESIGN_NAME) at $corner, written with its views"
puts $latency [format "set block_latency(%s) %.1f" $corner [mean_clock_arrival clk]]
close $latency
set view $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

# The arcs are scalars, computed with the inputs driven ideally, and
# write_timing_model gives the pins no transition limit, so the level above
# may drive a pin with any slew and sees no change in the arc. Flat, the
# input's hold buffers slow down with that slew: on top-route-9, 206 of the
# partitions' 1,356 input pins were driven at over 320 ps (up to 718 ps),
# and the path into cw_data_q[57] of partition 3 read +182.8 ps through the
# views and -38.7 ps flat, where the hold buffer behind the pin took 300 ps
# at a 619 ps slew. Every data input gets the cells' own limit
# (VIEW_INPUT_MAX_TRANSITION ps), which the level above then repairs and
# sign-off checks. Clock pins keep the limit of the clock tree.
set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_pins [get_full_name $source]
  }
}
set file [open $view]
set lines [split [read $file] \n]
close $file
set limited {}
set pin ""
set limits 0
foreach line $lines {
  lappend limited $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
    if {$pin ni $clock_pins} {
      lappend limited "${indent}max_transition : $::env(VIEW_INPUT_MAX_TRANSITION);"
      incr limits
    }
    set pin ""
  }
}
if {!$limits} {
  error "abstract.tcl: no input pin found in $view"
}
set file [open $view w]
puts -nonewline $file [join $limited \n]
close $file
puts "abstract.tcl: $limits input pins of $view limited to $::env(VIEW_INPUT_MAX_TRANSITION) ps of transition"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef

  # The level above reads this port stub in place of the block's RTL, so that its
  # synthesis sees the hardened ports and no parameters.
  set widths {}
  set directions {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    dict set directions $name [string tolower [$bterm getIoType]]
    if {![dict exists $widths $name] || $index > [dict get $widths $name]} {
      dict set widths $name $index
    }
  }
  set stub [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_stub.v w]
  puts $stub "// Ports of the hardened $::env(DESIGN_NAME), written from its layout"
  puts $stub "module $::env(DESIGN_NAME) ("
  set ports {}
  foreach name [lsort [dict keys $widths]] {
    set range [expr {[dict get $widths $name] < 0 ? "" : "\[[dict get $widths $name]:0\] "}]
    lappend ports "  [dict get $directions $name] wire $range$name"
  }
  puts $stub [join $ports ",\n"]
  puts $stub ");"
  puts $stub "endmodule"
  close $stub
}
