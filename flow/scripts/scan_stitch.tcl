# ============================================================================
# scan_stitch.tcl  Placement-ordered scan chains with lockup latches
# ============================================================================

# Serves both levels. The top sets stitch_top to 1 before sourcing this
# file (scan_stitch_top.tcl), which changes three things: the core clock's
# run ends each chain, each run of a clock (not only the chain) ends off a
# synchronizer's first stage, and each scan_in port drives a buffer ahead
# of the block chain.

source $::env(FLOW_SCRIPTS)/scan_clock.tcl
source $::env(FLOW_SCRIPTS)/tie_fanout.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set vt [string map {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]
set latch_master  [$db findMaster DLLx1_ASAP7_75t_$vt]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]
if {![info exists stitch_top]} {
  set stitch_top 0
}

# ----------------------------------------------------------------------------
# Scan flops and their clock ports
# ----------------------------------------------------------------------------

set sync_paths [scan_synchronizer_paths $::env(RESULTS_DIR)/1_2_yosys.v {*sic_sync* *sic_reset_sync*}]
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $x $y [scan_clock_port [$inst findITerm CLK]]]
  foreach path $sync_paths {
    if {[string match $path/stage1* $name]} {
      dict set first_stages $name 1
    }
  }
}
utl::info FLW 910 "scan_stitch: [llength $flops] scan flops, [dict size $first_stages] synchronizer first stages"

# ----------------------------------------------------------------------------
# Chain heads from hardened blocks
# ----------------------------------------------------------------------------

# At the top, chain i starts in block i div 4 at its chain i mod 4. The
# block chains are equal in length within one flop, so the top segments are
# sized to even out the difference.
set heads {}
set block_lengths {}
if {[info exists ::env(SCAN_BLOCK_MASTER)] && $::env(SCAN_BLOCK_MASTER) ne ""} {
  set block_chains $::env(SCAN_BLOCK_CHAINS)
  set block_lengths [dict create]
  set file [open $::env(SCAN_BLOCK_CHAIN_FILE) r]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) .* length (\d+)} $line -> index length]} {
      dict set block_lengths $index $length
    }
  }
  close $file
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_BLOCK_MASTER)} {
      lappend blocks [$inst getName]
    }
  }
  set blocks [lsort -dictionary $blocks]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set inst [$block findInst [lindex $blocks [expr {$chain / $block_chains}]]]
    lappend heads [list $inst [expr {$chain % $block_chains}] \
                        [dict get $block_lengths [expr {$chain % $block_chains}]]]
  }
}

# ----------------------------------------------------------------------------
# Segment lengths
# ----------------------------------------------------------------------------

set total [llength $flops]
foreach head $heads {
  incr total [lindex $head 2]
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set share [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  if {[llength $heads]} {
    set share [expr {$share - [lindex $heads $chain 2]}]
  }
  if {$share < 1} {
    utl::error FLW 911 "scan_stitch: too few flops to balance chain $chain"
  }
  lappend lengths $share
}

# ----------------------------------------------------------------------------
# Placement order
# ----------------------------------------------------------------------------

# The flops are cut west to east into one stripe per chain. Each stripe is
# walked in an even number of columns, up one and down the next, so that a
# chain starts and ends at the south edge where its scan pins are.
proc snake {members column_width} {
  set members [lsort -integer -index 1 $members]
  set xs [lmap member $members {lindex $member 1}]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set columns [expr {max(2, 2 * int(round($width / (2.0 * $column_width))))}]
  set size [expr {double([llength $members]) / $columns}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $members [expr {int(round($column * $size))}] [expr {int(round(($column + 1) * $size)) - 1}]]
    if {$column % 2 == 0} {
      lappend order {*}[lsort -integer -index 2 $part]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 2 $part]
    }
  }
  return $order
}

# A strip that is much wider than tall is walked in rows instead
proc rows {members row_height} {
  set members [lsort -integer -index 2 $members]
  set ys [lmap member $members {lindex $member 2}]
  set count [expr {max(1, int(round(([lindex $ys end] - [lindex $ys 0]) / double($row_height))))}]
  set size [expr {double([llength $members]) / $count}]
  set order {}
  for {set row 0} {$row < $count} {incr row} {
    set part [lrange $members [expr {int(round($row * $size))}] [expr {int(round(($row + 1) * $size)) - 1}]]
    if {$row % 2 == 0} {
      lappend order {*}[lsort -integer -index 1 $part]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 $part]
    }
  }
  return $order
}

# At the top the flops of a stripe lie in strips apart from each other, south
# and north of the partition row. The walk takes the west half of the lowest
# strip, then every higher strip, then the east half of the lowest, so that
# it crosses the partitions only twice and still ends at the south edge.
proc walk {members column_width gap} {
  set members [lsort -integer -index 2 $members]
  set strips {}
  set strip {}
  set previous ""
  foreach member $members {
    if {$previous ne "" && [lindex $member 2] - $previous > $gap} {
      lappend strips $strip
      set strip {}
    }
    lappend strip $member
    set previous [lindex $member 2]
  }
  lappend strips $strip
  if {[llength $strips] == 1} {
    return [snake $members $column_width]
  }
  set lowest [lsort -integer -index 1 [lindex $strips 0]]
  set half [expr {[llength $lowest] / 2}]
  set order [rows [lrange $lowest 0 [expr {$half - 1}]] $column_width]
  foreach strip [lrange $strips 1 end] {
    lappend order {*}[rows $strip $column_width]
  }
  lappend order {*}[lreverse [rows [lrange $lowest $half end] $column_width]]
  return $order
}

# A run moved so that its last flop is not a synchronizer's first stage,
# since a run's last flop feeds a lockup latch or the scan_out port, and a
# first stage must drive its second stage alone
proc end_off_first_stage {run first_stages} {
  for {set last [expr {[llength $run] - 1}]} {$last > 0} {incr last -1} {
    if {![dict exists $first_stages [[lindex $run $last 0] getName]]} {
      break
    }
  }
  return [concat [lrange $run 0 [expr {$last - 1}]] [lrange $run [expr {$last + 1}] end] [list [lindex $run $last]]]
}

set core_port clk
set column_width [expr {4 * [$block getDbUnitsPerMicron]}]
set strip_gap    [expr {20 * [$block getDbUnitsPerMicron]}]
set flops [lsort -integer -index 1 $flops]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stripe [lrange $flops $start [expr {$start + [lindex $lengths $chain] - 1}]]
  incr start [lindex $lengths $chain]

  # One run per clock port keeps the lockup latches to one per crossing.
  # At the top the core clock's run comes last, so that every chain ends in
  # the domain that the scan_out budget refers to; a chain ending on a ring
  # register misses output hold in shift.
  set ports [lsort -unique [lmap member $stripe {lindex $member 3}]]
  if {$stitch_top && [set core_index [lsearch -exact $ports $core_port]] >= 0} {
    set ports [concat [lreplace $ports $core_index $core_index] [list $core_port]]
  }
  set order {}
  foreach port $ports {
    set run [walk [lsearch -all -inline -exact -index 3 $stripe $port] $column_width $strip_gap]
    if {$stitch_top} {
      set run [end_off_first_stage $run $first_stages]
    }
    lappend order {*}$run
  }
  if {!$stitch_top} {
    set order [end_off_first_stage $order $first_stages]
  }
  lappend chains $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 912 "scan_stitch: port $name is missing"
  }
  return $bterm
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 913 "scan_stitch: net $name exists"
  }
  return $net
}

set description [open $::env(SCAN_CHAIN_FILE) w]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  # Head: the scan_in port, or the block chain behind a lockup latch
  set scan_in [port_net $block scan_in\[$chain\]]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [new_net $block scan_in_$chain]
    $scan_in connect $previous_net
  }
  set previous_port [lindex $order 0 3]
  set previous_clock [[[lindex $order 0 0] findITerm CLK] getNet]
  set head_length 0
  if {[llength $heads]} {
    lassign [lindex $heads $chain] part part_chain head_length
    set part_in  [$part findITerm scan_in\[$part_chain\]]
    set part_out [$part findITerm scan_out\[$part_chain\]]
    if {$stitch_top} {
      # The port drives a buffer beside it, and the buffer the block's scan
      # input, since the flow buffered the ports before the chains existed
      set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
      set port_box [$scan_in getBBox]
      set core_box [$block getCoreArea]
      set bx [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - [$buffer_master getWidth])}]
      set by [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - [$buffer_master getHeight])}]
      $in_buffer setLocation $bx $by
      $in_buffer setPlacementStatus PLACED
      [$in_buffer findITerm A] connect $previous_net
      set previous_net [new_net $block scan_in_buffered_$chain]
      [$in_buffer findITerm Y] connect $previous_net
    }
    $part_in disconnect
    $part_in connect $previous_net
    set part_net [$part_out getNet]
    if {$part_net eq "NULL"} {
      set part_net [new_net $block scan_block_out_$chain]
      $part_out connect $part_net
    }
    set previous_net $part_net
    set previous_port [scan_clock_port [$part findITerm clk]]
    set previous_clock [[$part findITerm clk] getNet]
  }
  set total_length [expr {$head_length + [llength $order]}]
  puts $description "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $total_length"
  if {[llength $heads]} {
    puts $description "  block [[lindex $heads $chain 0] getName] chain [lindex $heads $chain 1] length $head_length"
  }

  set index 0
  foreach member $order {
    lassign $member inst x y port
    set clock_net [[$inst findITerm CLK] getNet]

    # Lockup latch where the clock changes, clocked by the launching side
    if {$index == 0 && [llength $heads] || $port ne $previous_port} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$index]
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      set previous_net [new_net $block scan_lockup_${chain}_${index}_q]
      [$latch findITerm Q] connect $previous_net
      puts $description "  latch [$latch getName] DLLx1 $previous_port"
      incr latches
    }

    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous_port $port
    set previous_clock $clock_net
    puts $description "  flop [$inst getName] [[$inst getMaster] getName] $port"
    incr index
  }

  # Tail: a buffer drives the scan_out port so that the last flop's own
  # functional net does not carry the port load
  set scan_out [port_net $block scan_out\[$chain\]]
  $scan_out disconnect
  set driver [odb::dbInst_create $block $buffer_master scan_out_driver_$chain]
  lassign [lindex $order end] last_inst x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $previous_net
  set out_net [new_net $block scan_out_$chain]
  [$driver findITerm Y] connect $out_net
  $scan_out connect $out_net
}
close $description

# ----------------------------------------------------------------------------
# Leftover tie cells
# ----------------------------------------------------------------------------

set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
      set loaded 1
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

global_connect
utl::info FLW 914 "scan_stitch: $chain_count chains, lengths [lmap order $chains {llength $order}] plus block heads, $latches lockup latches, $removed tie cells removed"
