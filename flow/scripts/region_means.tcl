# ============================================================================
# region_means.tcl  Mean register arrival of each clock region
# ============================================================================

# Regions are the register tree's roots clkregion_<region> (cts_regions.tcl)
# and the blocks as region B, whose mean is the mean arrival at their clock
# pins plus their own mean insertion, written with their views.

# The stage may have read the written SDC, without the constraints' helpers
if {![namespace exists ::clock_arrival]} {
  source /opt/signoff/sdc.tcl
}

# Arrival of a clock pin at the slow corner, midway between its early and
# late latency. The blocks' insertion is written on the same basis (the
# constraints' mean arrival). Compared by late arrival, the top's tree would
# carry the late derate against a block insertion without it, and the top's
# registers would end some 25 ps ahead of the blocks' at nominal delay.
proc clock_pin_arrival {pin} {
  # The property read brings the arrivals up to date, which the path
  # iterator below does not
  get_property $pin arrival_max_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    error "region_means: no slow-corner arrival of clk at [get_full_name $pin]"
  }
  return [expr {[dict get $times clk slow] * 1e12}]
}

proc region_registers {root} {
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

# Regions as a dict of root and registers, with B rooted at the block
# trunk's root; the block clock pins and the blocks' insertion at the slow
# corner go to the variables named by pins_var and latency_var
proc region_table {pins_var latency_var} {
  upvar $pins_var pins $latency_var latency
  set block [ord::get_db_block]
  set regions [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^clkregion_(S[0-3]|W|N[0-3]?)$} [$inst getName] -> region]} continue
    set registers [region_registers $inst]
    if {[llength $registers]} {
      dict set regions $region [dict create root $inst registers $registers]
    }
  }
  set pins {}
  set latency 0.0
  set trunk_root [$block findInst clktrunk_root]
  if {$trunk_root eq "NULL" || ![dict size $regions]} {
    return $regions
  }
  source $::env(CTS_BLOCK_LATENCY)
  set latency $block_latency(slow)
  # The block clock pins hang on the trunk's leaves
  foreach net [$block getNets] {
    if {![string match clktrunk_leaf_*_net [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $::env(CTS_TRUNK_MASTERS)} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $pins] != 4} {
    error "region_means: expected four block clock pins, found [llength $pins]"
  }
  dict set regions B [dict create root $trunk_root registers {}]
  return $regions
}

proc region_mean {region regions pins latency} {
  if {$region eq "B"} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [clock_pin_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins] + $latency}]
  }
  set registers [dict get $regions $region registers]
  set sum 0.0
  foreach name $registers {
    set sum [expr {$sum + [clock_pin_arrival [get_pins $name/CLK]]}]
  }
  return [expr {$sum / [llength $registers]}]
}
