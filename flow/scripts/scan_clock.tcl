# ============================================================================
# scan_clock.tcl  Clock port and synchronizer lookup for scan
# ============================================================================

# The input port that clocks a register pin, found through buffers,
# inverters and clock gates. Empty if the clock comes from elsewhere.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver $net_iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach inst_iterm [$inst getITerms] {
      if {[$inst_iterm isInputSignal]} {
        lappend inputs $inst_iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Hierarchical names of the synchronizer instances in the synthesized
# netlist, found by module name, because the first stage of each must not
# end a chain.
proc scan_synchronizer_paths {netlist module_patterns} {
  set children {}
  set module ""
  set file [open $netlist r]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)} $line -> name]} {
      set module [string trimleft $name \\]
      dict set children $module {}
      continue
    }
    if {$module ne "" && [regexp {^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\($} $line -> type inst]} {
      dict lappend children $module [list [string trimleft $type \\] [string trimleft $inst \\]]
    }
  }
  close $file

  set found {}
  set pending [list [list $::env(DESIGN_NAME) ""]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] module prefix
    set pending [lrange $pending 1 end]
    if {![dict exists $children $module]} {
      continue
    }
    foreach child [dict get $children $module] {
      lassign $child type inst
      set path [expr {$prefix eq "" ? $inst : "$prefix/$inst"}]
      set matched 0
      foreach pattern $module_patterns {
        if {[string match $pattern $type]} {
          set matched 1
        }
      }
      if {$matched} {
        lappend found $path
      } else {
        lappend pending [list $type $path]
      }
    }
  }
  return $found
}
