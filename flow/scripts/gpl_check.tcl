# ============================================================================
# gpl_check.tcl  Constraints, macros and supplies of a placed database
# ============================================================================

# Run by ORFS's run target with ODB_FILE and SDC_MODE set. The project SDC is
# read from its source, not the flow's canonical copy, so that a query that
# matches nothing is seen.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)

set failures 0
proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each pattern of a query is tried alone, so that one name that matches
# nothing is found even when the others match
set ::unmatched {}
foreach finder {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $finder ::unchecked_$finder
  proc $finder {args} [string map [list FINDER $finder] {
    set found [uplevel 1 [list ::unchecked_FINDER {*}$args]]
    set patterns [lindex $args end]
    if {[llength $args] && ![string match -* $patterns] && "-of_objects" ni $args} {
      foreach pattern $patterns {
        if {![llength [uplevel 1 [list ::unchecked_FINDER -quiet {*}[lrange $args 0 end-1] $pattern]]]} {
          lappend ::unmatched "FINDER $pattern"
        }
      }
    } elseif {![llength $found]} {
      lappend ::unmatched "FINDER $args"
    }
    return $found
  }]
}
read_sdc $::env(PROJECT_SDC)
foreach query $::unmatched {
  fail "$::env(SDC_MODE): $query matches nothing"
}

estimate_parasitics -placement
# check_setup returns 1 when it finds nothing: no unconstrained endpoint,
# unclocked register, port without delay, loop or multiply clocked register
set clean [check_setup -verbose]
if {!$clean} {
  fail "$::env(SDC_MODE): check_setup reports problems"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more supply pins are open"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    fail "power grid of $net_name: $message"
  }
}

if {$failures} {
  puts "gpl_check: $failures failures in mode $::env(SDC_MODE)"
  exit 1
}
puts "gpl_check: mode $::env(SDC_MODE) clean"
