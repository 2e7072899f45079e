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
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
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
