# ============================================================================
# cts_post.tcl  Macro clocks, block trunk and timing repair after CTS
# ============================================================================

# Sourced by ORFS after clock_tree_synthesis, with SKIP_CTS_REPAIR_TIMING set:
# the flow's own repair would time the port budgets against ideal clocks.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc cts_is_buffer {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc cts_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Root of a clock net: upstream through buffers and inverters
proc cts_root_net {net} {
  while {1} {
    set driver [cts_driver $net]
    if {$driver eq "" || ![cts_is_buffer [[$driver getInst] getMaster]]} { return [$net getName] }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return [$net getName] }
    set net $input
  }
}

# A leaf net drives registers and no further clock buffer
proc cts_is_leaf {net} {
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[cts_is_buffer $master]} { return 0 }
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]} { incr registers }
  }
  return [expr {$registers > 0}]
}

proc cts_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cts_new_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc cts_connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# ----------------------------------------------------------------------------
# Memories on the register tree
# ----------------------------------------------------------------------------

# Each detached memory clock pin joins the leaf net whose driver stands
# nearest, among leaves of the same root with no clock gate on the way
set trunk_masters {}
if {[info exists ::env(CTS_TRUNK_MASTERS)]} { set trunk_masters $::env(CTS_TRUNK_MASTERS) }
set trunk_pins {}

if {[info exists ::cts_detached] && [llength $::cts_detached]} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![cts_is_leaf $net]} continue
      lappend leaves [list $inst $net [cts_root_net $net]]
    }
  }
  foreach entry $::cts_detached {
    lassign $entry inst_name pin root
    set inst [$block findInst $inst_name]
    if {[[$inst getMaster] getName] in $trunk_masters} {
      lappend trunk_pins [list $inst $pin $root]
      continue
    }
    lassign [cts_center $inst] cx cy
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
      lassign $leaf buffer net leaf_root
      if {$leaf_root ne $root} continue
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $cx) + abs($by - $cy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    if {$best eq ""} {
      error "cts_post: no leaf of the tree of $root for $inst_name/$pin"
    }
    cts_connect $inst $pin $best
    puts [format "cts_post: %s/%s on %s (driver %.1f um away)" $inst_name $pin [$best getName] \
      [expr {$best_distance / double($units)}]]
  }
}

# ----------------------------------------------------------------------------
# Block trunk
# ----------------------------------------------------------------------------

# Hardened blocks get an H-tree of their own in the strip below them: a root
# buffer between the two pairs, one buffer for each pair and one beside each
# block clock pin. Equal arms keep the blocks within a few ps of each other.
set trunk_master BUFx12_ASAP7_75t_L
set trunk_loads {}

if {[llength $trunk_pins]} {
  set root_net [$block findNet [lindex $trunk_pins 0 2]]
  set pins {}
  foreach entry $trunk_pins {
    lassign $entry inst pin
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $iterm]
  }
  set pins [lsort -integer -index 0 $pins]
  if {[llength $pins] != 4} {
    error "cts_post: the trunk is drawn for four blocks, found [llength $pins]"
  }
  set drop [expr {int(4.0 * $units)}]
  set leaf_y [expr {[lindex $pins 0 1] - $drop}]
  set pair_y [expr {$leaf_y - $drop}]

  set pair_nets {}
  set pair_x {}
  foreach pair {0 1} {
    set first  [lindex $pins [expr {2 * $pair}]]
    set second [lindex $pins [expr {2 * $pair + 1}]]
    set x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
    lappend pair_x $x
    set pair_inst [cts_new_buffer clktrunk_pair_$pair $trunk_master $x $pair_y]
    set pair_net [odb::dbNet_create $block clktrunk_pair_${pair}_net]
    $pair_net setSigType CLOCK
    cts_connect $pair_inst Y $pair_net
    lappend pair_nets $pair_inst
    foreach pin_entry [list $first $second] {
      lassign $pin_entry px py iterm
      set index [lsearch -exact $pins $pin_entry]
      set leaf_inst [cts_new_buffer clktrunk_leaf_$index $trunk_master $px $leaf_y]
      set leaf_net [odb::dbNet_create $block clktrunk_leaf_${index}_net]
      $leaf_net setSigType CLOCK
      cts_connect $leaf_inst A $pair_net
      cts_connect $leaf_inst Y $leaf_net
      $iterm connect $leaf_net
      lappend trunk_loads $iterm
    }
  }

  set root_x [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}]
  set root_inst [cts_new_buffer clktrunk_root $trunk_master $root_x $pair_y]
  set root_out [odb::dbNet_create $block clktrunk_root_net]
  $root_out setSigType CLOCK
  cts_connect $root_inst A $root_net
  cts_connect $root_inst Y $root_out
  foreach pair_inst $pair_nets { cts_connect $pair_inst A $root_out }
  puts "cts_post: trunk of [llength $pins] block clock pins from [$root_net getName]"
}

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

# The tree is built: clocks are propagated from here on, and the port
# budgets follow the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register tree delayed to the blocks
# ----------------------------------------------------------------------------

# The top's registers are balanced to the blocks' mean register arrival:
# the arrival at each block clock pin plus the block's own mean insertion
# (CTS_BLOCK_LATENCY, written with the block's views). A chain of buffers
# ahead of the register tree's root adds the difference, at the slow corner.
proc cts_mean_arrival {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means $corner] * 1e12}]
}

proc cts_pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

if {[llength $trunk_loads]} {
  # The input delays refer to a register near the mean, which the chain
  # moves with the rest, so the constraints need no second reading. The
  # latest arrival at a block pin is the slow corner's.
  source $::env(CTS_BLOCK_LATENCY)
  set corner slow
  set block_arrivals {}
  foreach iterm $trunk_loads { lappend block_arrivals [cts_pin_arrival $iterm] }
  set block_mean [expr {[tcl::mathop::+ {*}$block_arrivals] / [llength $block_arrivals]}]
  set target [expr {$block_mean + $block_latency($corner)}]
  puts [format "cts_post: block pins %s ps, block insertion %.1f ps, target %.1f ps" \
    [lmap value $block_arrivals {format %.1f $value}] $block_latency($corner) $target]

  # The later side waits for the earlier: registers behind a chain after
  # the root when the blocks are late, the trunk behind one when they are
  # early
  set root_net [$block findNet [lindex $trunk_pins 0 2]]
  set mean [cts_mean_arrival clk $corner]
  puts [format "cts_post: register mean %.1f ps before the chain" $mean]
  set delayed {}
  if {$mean < $target} {
    foreach iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getInst] getName] eq "clktrunk_root"} continue
      lappend delayed $iterm
    }
  } else {
    lappend delayed [[$block findInst clktrunk_root] findITerm A]
  }
  lassign [cts_center [[lindex $delayed 0] getInst]] chain_x chain_y

  set chain_master BUFx4_ASAP7_75t_L
  set chain_net $root_net
  set step 0
  set error [expr {$target - $mean}]
  while {abs($error) > 5.0 && $step < 60} {
    set buffer [cts_new_buffer clkdelay_$step $chain_master $chain_x $chain_y]
    set next [odb::dbNet_create $block clkdelay_${step}_net]
    $next setSigType CLOCK
    cts_connect $buffer A $chain_net
    cts_connect $buffer Y $next
    foreach iterm $delayed {
      $iterm disconnect
      $iterm connect $next
    }
    set chain_net $next
    incr step
    estimate_parasitics -placement
    set previous $error
    set block_arrivals {}
    foreach iterm $trunk_loads { lappend block_arrivals [cts_pin_arrival $iterm] }
    set block_mean [expr {[tcl::mathop::+ {*}$block_arrivals] / [llength $block_arrivals]}]
    set target [expr {$block_mean + $block_latency($corner)}]
    set mean [cts_mean_arrival clk $corner]
    set error [expr {$target - $mean}]
    # Stop once the next buffer would overshoot by more than it gains
    if {($previous > 0) != ($error > 0)} break
  }
  puts [format "cts_post: %d delay buffers, register mean %.1f ps against %.1f ps" $step $mean $target]
  if {abs($error) > 15.0} {
    error "cts_post: registers still [format %.1f $error] ps from the blocks' mean"
  }
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
repair_timing_helper
detailed_placement
check_placement -verbose
