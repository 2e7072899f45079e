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

# Port limits
# The input arcs are scalars computed from an ideal edge, so the level above
# sees no change in an arc however slowly it drives the pin, while the hold
# buffers behind the pin slow down with that slew. Every data input gets the
# cells' own limit (VIEW_INPUT_MAX_TRANSITION ps), which the level above then
# repairs and sign-off checks. Clock pins keep the limit of the clock tree.
#
# The output arcs are tables over the load axis of the port buffer, which
# drives nothing else, so the load outside moves no path inside. Each output
# is limited to the largest load of its tables, which is also the buffer's own
# max_capacitance, because the level above would extrapolate beyond it. A
# scalar arc, or an output without arcs, is limited to the load that the view
# was written at.
set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_pins [get_full_name $source]
  }
}
set file [open $view]
set lines [split [read $file] \n]
close $file

# Load axis of each output
set templates {}
set template ""
set output_limits {}
set pin ""
set output ""
set table ""
foreach line $lines {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    dict set templates $template {}
  } elseif {$template ne "" && [regexp {^\s*variable_(\d) : (\w+);} $line -> axis variable]} {
    dict set templates $template $axis $variable
  } elseif {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group name]} {
    set template ""
    set pin [expr {$group eq "pin" ? $name : ""}]
    set output ""
  } elseif {$pin ne "" && [regexp {^\s*direction : (\w+);} $line -> direction]} {
    if {$direction eq "output"} {
      set output $pin
      dict set output_limits $output {}
    }
    set pin ""
  } elseif {$output ne "" && [regexp {^\s*(cell|rise|fall)_\w+\((\w+)\)} $line -> kind table]} {
    if {$table eq "scalar"} {
      dict lappend output_limits $output written
    } elseif {[dict get $templates $table] ne {1 total_output_net_capacitance}} {
      error "abstract.tcl: output $output of $view has a table over [dict get $templates $table]"
    }
  } elseif {$output ne "" && $table ne "scalar" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
    dict lappend output_limits $output [lindex [split [string map {" " ""} $values] ,] end]
  }
}

# Limits into the view
set limited {}
set pin ""
set inputs 0
set tabled 0
set at_written 0
foreach line $lines {
  lappend limited $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
    if {$pin ni $clock_pins} {
      lappend limited "${indent}max_transition : $::env(VIEW_INPUT_MAX_TRANSITION);"
      incr inputs
    }
    set pin ""
  } elseif {$pin ne "" && [regexp {^(\s*)direction : output;} $line -> indent]} {
    set loads [dict get $output_limits $pin]
    if {$loads eq {} || "written" in $loads} {
      set port [get_ports $pin]
      set limit [expr {1e15 * ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max])}]
      if {$limit <= 0} {
        error "abstract.tcl: the constraints give output $pin no load"
      }
      incr at_written
    } else {
      set limit [tcl::mathfunc::min {*}$loads]
      incr tabled
    }
    lappend limited [format "%smax_capacitance : %.4f;" $indent $limit]
    set pin ""
  }
}
if {!$inputs || !($tabled + $at_written)} {
  error "abstract.tcl: no data input or no output found in $view"
}
set file [open $view w]
puts -nonewline $file [join $limited \n]
close $file
puts "abstract.tcl: $inputs input pins of $view limited to $::env(VIEW_INPUT_MAX_TRANSITION) ps of transition"
puts "abstract.tcl: $tabled output pins limited to the largest load of their tables, $at_written to the load they were written at"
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
