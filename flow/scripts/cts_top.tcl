# ============================================================================
# cts_top.tcl  Block trunk and register balance at the top
# ============================================================================

# Sourced by cts_post.tcl once the clocks are propagated, in its scope.

source $::env(FLOW_SCRIPTS)/region_means.tcl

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

  # A lockup latch behind a block's scan output is clocked by the block's
  # trunk leaf, the clock that launches into it, and stands beside the leaf.
  # On a leaf of the register tree its hold would count the whole
  # difference between the two trees.
  set relatched 0
  foreach iterm $trunk_loads {
    set block_inst [$iterm getInst]
    set leaf_net [$iterm getNet]
    set leaf_inst [[$leaf_net getFirstOutput] getInst]
    lassign [$leaf_inst getLocation] lx ly
    foreach output [$block_inst getITerms] {
      if {![string match scan_out* [[$output getMTerm] getName]]} continue
      set net [$output getNet]
      if {$net eq "NULL"} continue
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {$inst eq $block_inst} continue
        if {![string match DLLx1_* [[$inst getMaster] getName]] || [[$sink getMTerm] getName] ne "D"} continue
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $leaf_net
        $inst setLocation [expr {$lx + int(2.0 * $units) * (1 + $relatched % 4)}] $ly
        $inst setPlacementStatus PLACED
        incr relatched
      }
    }
  }
  puts "cts_post: $relatched lockup latches on the block trunk leaves"
  if {$relatched != [llength $trunk_loads] * 4} {
    utl::warn FLW 941 "cts_post: expected four lockup latches a block, found $relatched"
  }
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Wide leaves split
# ----------------------------------------------------------------------------

# A few of the tree builder's leaves in the strips spread their registers
# over 100 um or more along the strip, and the far registers broke the
# clock-pin slew limit at the typical corner. A leaf whose registers span
# more than CTS_SPLIT_SPAN um is split at the median along its longer side:
# a second driver of the same cell on the same input takes the far half,
# and each driver stands at the centre of its half. The TAP clock's leaves
# are split from the shorter CTS_SPLIT_SPAN_TAP um, because the tree builder
# may stand their driver at one end of the cluster. The core clock's leaves
# keep the wider span, since a split moves their arrival and with it the
# balance of the regions.
# The loads of a leaf, which drives mostly registers (the TAP clock's
# leaves also drive the inverters of its falling-edge flops), or none
proc cts_leaf_loads {net} {
  set loads {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} continue
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DLL)} [[$inst getMaster] getName]]} { incr registers }
    lappend loads [concat [cts_center $inst] [list $iterm]]
  }
  if {2 * $registers < [llength $loads]} { return {} }
  return $loads
}

proc cts_centre {entries} {
  set sx 0.0
  set sy 0.0
  foreach entry $entries {
    set sx [expr {$sx + [lindex $entry 0]}]
    set sy [expr {$sy + [lindex $entry 1]}]
  }
  return [list [expr {int($sx / [llength $entries])}] [expr {int($sy / [llength $entries])}]]
}

set split_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set loads [cts_leaf_loads $output]
  if {[llength $loads] < 4} continue
  set xs [lmap entry $loads { lindex $entry 0 }]
  set ys [lmap entry $loads { lindex $entry 1 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span_limit $::env(CTS_SPLIT_SPAN)
  if {[string match *tap_tck* [$output getName]]} { set span_limit $::env(CTS_SPLIT_SPAN_TAP) }
  if {double($dx + $dy) / $units <= $span_limit} continue
  set loads [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $loads]
  set half [expr {[llength $loads] / 2}]
  set near [lrange $loads 0 [expr {$half - 1}]]
  set far [lrange $loads $half end]
  set name [$inst getName]_split
  set clone [cts_new_buffer $name [[$inst getMaster] getName] {*}[cts_centre $far]]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  cts_connect $clone A [[$inst findITerm A] getNet]
  cts_connect $clone Y $net
  foreach entry $far {
    set iterm [lindex $entry 2]
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation {*}[cts_centre $near]
  puts [format "cts_post: leaf %s split, %d loads over %.1f um" [$inst getName] [llength $loads] \
    [expr {double($dx + $dy) / $units}]]
  incr split_leaves
}
if {$split_leaves} {
  detailed_placement
  estimate_parasitics -placement
}
puts "cts_post: $split_leaves wide leaves split"

# ----------------------------------------------------------------------------
# Regions balanced
# ----------------------------------------------------------------------------

# Each region of the register tree (cts_regions.tcl) gets delay buffers
# ahead of its root until its registers' mean arrival at the slow corner is
# within half a buffer of the region that was latest after the tree. The
# target stays fixed, since chasing the latest region moves it by each
# overshoot. Each round adds the number
# of buffers that the region's last measured gain a buffer calls for, at
# most seven tenths of the gap in the first round.
proc cts_region_mean {region} {
  set sum 0.0
  set count 0
  foreach inst [dict get $::cts_regions $region registers] {
    set pin [get_pins [$inst getName]/CLK]
    set sum [expr {$sum + [clock_pin_arrival $pin]}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Mean arrival of the registers outside the north strip's regions, or of
# every core-clock register when there are no regions
proc cts_south_mean {} {
  if {![info exists ::cts_regions]} { return [cts_mean_arrival clk slow] }
  set sum 0.0
  set count 0
  dict for {region entry} $::cts_regions {
    if {[string match N* $region]} continue
    foreach inst [dict get $entry registers] {
      set sum [expr {$sum + [clock_pin_arrival [get_pins [$inst getName]/CLK]]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : [cts_mean_arrival clk slow]}]
}

proc cts_region_delay {region name master} {
  set block [ord::get_db_block]
  set root [$block findInst [dict get $::cts_regions $region root]]
  set input [$root findITerm A]
  set upstream [$input getNet]
  lassign [$root getLocation] x y
  set buffer [cts_new_buffer $name $master $x $y]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  cts_connect $buffer A $upstream
  cts_connect $buffer Y $net
  $input disconnect
  $input connect $net
}

if {[info exists ::cts_regions]} {
  set region_master BUFx4_ASAP7_75t_L
  set region_buffers 0
  set means [dict create]
  set gains [dict create]
  foreach region [dict keys $::cts_regions] {
    set mean [cts_region_mean $region]
    if {$mean eq ""} continue
    dict set means $region $mean
    # A first guess of the gain a buffer, in ps
    dict set gains $region 20.0
  }
  # The north strip's regions are left out of the target: their trunk runs
  # up the middle channel and along the strip on M7, which the placement
  # estimate prices on M5, and balanced to that estimate the top came out
  # over the insertion limit. The target is the latest of the other regions
  # and of the blocks' mean register arrival, and grt_post_top.tcl balances
  # every region and the blocks on global-route parasitics.
  set basis [dict filter $means script {region mean} {expr {![string match N* $region]}}]
  if {![dict size $basis]} { set basis $means }
  set target [tcl::mathfunc::max {*}[dict values $basis]]
  if {[llength $trunk_loads]} {
    source $::env(CTS_BLOCK_LATENCY)
    set block_arrivals {}
    foreach iterm $trunk_loads {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend block_arrivals [clock_pin_arrival $pin]
    }
    set block_target [expr {[tcl::mathop::+ {*}$block_arrivals] / [llength $block_arrivals] + $block_latency(slow)}]
    set target [expr {max($target, $block_target)}]
  }
  for {set round 0} {$round < 12} {incr round} {
    puts [format "cts_post: region means, round %d, target %.1f ps: %s" $round $target \
      [lmap {region mean} $means {format %s=%.1f $region $mean}]]
    set counts [dict create]
    dict for {region mean} $means {
      set gap [expr {$target - $mean}]
      set gain [dict get $gains $region]
      if {$gap < 0.5 * $gain} continue
      set count [expr {max(1, int(($round == 0 ? 0.7 : 1.0) * $gap / $gain + ($round == 0 ? 0.0 : 0.5)))}]
      for {set index 0} {$index < $count} {incr index} {
        cts_region_delay $region clkregion_delay_${round}_${index}_$region $region_master
      }
      dict set counts $region $count
      incr region_buffers $count
    }
    if {![dict size $counts]} break
    estimate_parasitics -placement
    dict for {region count} $counts {
      set mean [cts_region_mean $region]
      set gain [expr {($mean - [dict get $means $region]) / $count}]
      if {$gain > 1.0} { dict set gains $region $gain }
      dict set means $region $mean
    }
  }
  puts [format "cts_post: %d region delay buffers, target %.1f ps, region means %s ps" $region_buffers $target \
    [lmap {region mean} $means {format %s=%.1f $region $mean}]]
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Early leaves trimmed
# ----------------------------------------------------------------------------

# Over the strips and columns the tree builder leaves some leaves well ahead
# of the rest. Each leaf whose registers arrive more than 10 ps before the
# mean of the registers outside the north strip plus 15 ps gets delay
# buffers ahead of its driver, one a round, at the slow corner, so that the late side sets the spread alone and
# the earliest registers stay above the partitions' earliest. CTS_TRIM_LEAVES
# turns this on.
proc cts_mean_arrival {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means $corner] * 1e12}]
}

# A leaf here may also carry the tree builder's dummy loads (clkload*)
proc cts_drives_registers {net} {
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} continue
    if {[cts_is_buffer [$inst getMaster]]} { return 0 }
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DLL)} [[$inst getMaster] getName]]} { incr registers }
  }
  return [expr {$registers > 0}]
}

proc cts_leaf_mean {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(DFF|SDF|ASYNC_DFF|DLL)} [$master getName]]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum [expr {$sum + [clock_pin_arrival $pin]}]
    incr count
  }
  if {$count == 0} { return "" }
  return [expr {$sum / $count}]
}

if {[info exists ::env(CTS_TRIM_LEAVES)] && $::env(CTS_TRIM_LEAVES)} {
  set trim_master BUFx4_ASAP7_75t_L
  set trim_leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ![cts_drives_registers $output]} continue
    # Leaves of the ring and TAP clocks keep their own trees
    set root [$block findNet [cts_root_net $output]]
    if {[$root getBTermCount] > 0 && [[lindex [$root getBTerms] 0] getName] ne "clk"} continue
    lappend trim_leaves $inst
  }
  # Against the registers outside the north strip, which the balance above
  # leaves later than the rest
  set target [expr {[cts_south_mean] + 15.0}]
  set trimmed 0
  for {set round 0} {$round < 8} {incr round} {
    set added 0
    foreach leaf $trim_leaves {
      set output [[$leaf findITerm Y] getNet]
      set mean [cts_leaf_mean $output]
      if {$mean eq "" || $mean > $target - 10.0} continue
      set input [$leaf findITerm A]
      set upstream [$input getNet]
      lassign [$leaf getLocation] x y
      set buffer [cts_new_buffer clktrim_${round}_[$leaf getName] $trim_master $x $y]
      set net [odb::dbNet_create $block clktrim_${round}_[$leaf getName]_net]
      $net setSigType CLOCK
      cts_connect $buffer A $upstream
      cts_connect $buffer Y $net
      $input disconnect
      $input connect $net
      incr added
    }
    if {$added == 0} break
    incr trimmed $added
    estimate_parasitics -placement
  }
  puts [format "cts_post: %d trim buffers on early leaves, target %.1f ps, register mean now %.1f ps (%.1f outside the north strip)" \
    $trimmed $target [cts_mean_arrival clk slow] [cts_south_mean]]
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Register tree delayed to the blocks
# ----------------------------------------------------------------------------

# The top's registers are balanced to the blocks' mean register arrival:
# the arrival at each block clock pin plus the block's own mean insertion
# (CTS_BLOCK_LATENCY, written with the block's views). A chain of buffers
# ahead of the register tree's root adds the difference, at the slow corner.

proc cts_pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [clock_pin_arrival $pin]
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
  set mean [cts_south_mean]
  puts [format "cts_post: register mean %.1f ps outside the north strip before the chain" $mean]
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
    set mean [cts_south_mean]
    set error [expr {$target - $mean}]
    # Stop once the next buffer would overshoot by more than it gains
    if {($previous > 0) != ($error > 0)} break
  }
  puts [format "cts_post: %d delay buffers, register mean %.1f ps against %.1f ps" $step $mean $target]
  if {abs($error) > 15.0} {
    utl::warn FLW 940 "cts_post: registers still [format %.1f $error] ps from the blocks' mean"
  }
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Repair allowance
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/repair_limit.tcl
