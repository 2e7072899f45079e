# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets of a placed level
# ============================================================================

# Run by ORFS's run target on ODB_FILE with the level's flow settings in the
# environment. The targets are kept here, apart from the flow settings, so
# that a setting that drifts from its target fails too.

source $::env(FLOW_SCRIPTS)/scan_clock.tcl
read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set level $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set targets {
  sic_part {
    utilization   54
    signal_layer  M6
    supply_layers {M6}
    aspect        {}
    chains        4
    orientation   {fakeram_* west MY fakeram_* east R0}
    sides         {N {ld_*} S {clk rst_n cw_* seq_* eq_* bist_* test_mode scan_en scan_in* scan_out*}}
  }
  muntjac_sic {
    utilization   {}
    signal_layer  M7
    supply_layers {M8 M9}
    aspect        1.6
    chains        16
    orientation   {fakeram_* west MY sic_part * R0}
    sides         {W {smp_* coef_*} E {out_*}
                   S {clk rst_n ring_* tap_* test_mode scan_en scan_in* scan_out*}}
  }
}
if {![dict exists $targets $level]} {
  puts "FAIL: no targets for $level"
  exit 1
}
set target [dict get $targets $level]

set failures 0
proc check {ok label value} {
  upvar #0 failures failures
  if {$ok} {
    puts [format "  pass  %-28s %s" $label $value]
  } else {
    puts [format "  FAIL  %-28s %s" $label $value]
    incr failures
  }
}
puts "check_floorplan: $level, [file tail $::env(ODB_FILE)]"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {[dict get $target aspect] ne ""} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  check [expr {abs($aspect / [dict get $target aspect] - 1) <= 0.01}] "die aspect" [format "%.3f" $aspect]
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set slvt_share [expr {100.0 * $slvt_cells / max(1, $cells)}]
check [expr {$slvt_share <= 32.0}] "SLVT share" [format "%.1f %% of %d cells (limit 32 %%)" $slvt_share $cells]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[dict get $target utilization] ne ""} {
  check [expr {$utilization <= [dict get $target utilization]}] "utilization" \
    [format "%.1f %% of %.0f um2 (limit %s %%)" $utilization $core_area [dict get $target utilization]]
} else {
  puts [format "  info  %-28s %.1f %%" utilization $utilization]
}

# ----------------------------------------------------------------------------
# Macros: orientation and keep-out
# ----------------------------------------------------------------------------

set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $units)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set orientation [dict get $target orientation]
set wrong_orientation {}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set side [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
  set planned ""
  foreach {pattern where orient} $orientation {
    if {$planned eq "" && [string match $pattern [[$inst getMaster] getName]] && [string match $where $side]} {
      set planned $orient
    }
  }
  if {[$inst getOrient] ne $planned} {
    lappend wrong_orientation "[$inst getName] [$inst getOrient]"
  }
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                         [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
check [expr {[llength $wrong_orientation] == 0}] "macro orientation" \
  [expr {[llength $wrong_orientation] ? [join $wrong_orientation ", "] : "[llength $macros] macros, none rotated"}]

proc overlaps {box keepout} {
  lassign $keepout x0 y0 x1 y1
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set rows_in_keepout 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [$row getBBox] $keepout]} {
      incr rows_in_keepout
    }
  }
}
# Cells are judged once they are legal. After global placement only the
# rows are, since legalization keeps every cell on a row.
set illegal [catch {check_placement} placement_message]
set cells_in_keepout 0
foreach inst [$block getInsts] {
  if {$illegal || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach keepout $keepouts {
    if {[overlaps [$inst getBBox] $keepout]} {
      incr cells_in_keepout
    }
  }
}
check [expr {$rows_in_keepout == 0 && $cells_in_keepout == 0}] "macro keep-outs" \
  "$rows_in_keepout rows and [expr {$illegal ? "(not legalized)" : $cells_in_keepout}] cells within $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------

set edges [dict create N [$die yMax] S [$die yMin] W [$die xMin] E [$die xMax]]
set misplaced {}
set high_pins {}
set signal_limit [[[ord::get_db] getTech] findLayer [dict get $target signal_layer]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [$signal_limit getRoutingLevel]} {
        lappend high_pins $name
      }
    }
  }
  set expected ""
  dict for {side patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$expected eq ""} {
    lappend misplaced "$name (no side)"
    continue
  }
  set edge [dict get $edges $expected]
  if {$expected in {N S}} {
    set on_edge [expr {[$box yMin] <= $edge && [$box yMax] >= $edge}]
  } else {
    set on_edge [expr {[$box xMin] <= $edge && [$box xMax] >= $edge}]
  }
  if {!$on_edge} {
    lappend misplaced "$name ($expected)"
  }
}
check [expr {[llength $misplaced] == 0}] "pin sides" \
  [expr {[llength $misplaced] ? "[llength $misplaced] off their edge, e.g. [lrange $misplaced 0 4]" : "[llength [$block getBTerms]] pins"}]
check [expr {[llength $high_pins] == 0}] "signal pin layers" \
  [expr {[llength $high_pins] ? "above [dict get $target signal_layer]: [lrange $high_pins 0 4]" : "at or below [dict get $target signal_layer]"}]

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------

check [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $target signal_layer]}] "flow routing layer" \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"

# Signal wiring, once there is any, is read back from a DEF of the database
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set high_wires 0
if {$routed} {
  set def_file [file join $::env(OBJECTS_DIR) check_floorplan.def]
  write_def $def_file
  set allowed {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$signal_limit getRoutingLevel]} {
      lappend allowed [$layer getName]
    }
  }
  set file [open $def_file r]
  set in_nets 0
  while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW)\s+(\S+)} $line -> layer] && $layer ni $allowed} {
      incr high_wires
    }
  }
  close $file
}
check [expr {$high_wires == 0}] "signal wiring layers" "$high_wires shapes above [dict get $target signal_layer]"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict set layers [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
  set top_layers [lsort [dict keys $layers]]
  set missing {}
  foreach layer [dict get $target supply_layers] {
    if {![dict exists $layers $layer]} {
      lappend missing $layer
    }
  }
  set above {}
  set supply_top [lindex [dict get $target supply_layers] end]
  set supply_limit [[[ord::get_db] getTech] findLayer $supply_top]
  foreach layer $top_layers {
    if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > [$supply_limit getRoutingLevel]} {
      lappend above $layer
    }
  }
  check [expr {$net ne "NULL" && ![llength $missing] && ![llength $above]}] "$net_name straps" \
    "on $top_layers, planned up to [dict get $target supply_layers]"
}

if {$level eq "sic_part"} {
  set pin_layers {}
  foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          dict set pin_layers [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
  check [expr {[dict keys $pin_layers] eq [dict get $target supply_layers]}] "supply pin layers" \
    "[dict keys $pin_layers], planned [dict get $target supply_layers]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is traced from its scan_in port through SI pins, lockup latches,
# buffers and block chains to its scan_out port.
set sync_paths [scan_synchronizer_paths $::env(RESULTS_DIR)/1_2_yosys.v {*sic_sync* *sic_reset_sync*}]
set block_lengths {}
if {[info exists ::env(SCAN_BLOCK_CHAIN_FILE)] && [file exists $::env(SCAN_BLOCK_CHAIN_FILE)]} {
  set file [open $::env(SCAN_BLOCK_CHAIN_FILE) r]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) .* length (\d+)} $line -> index length]} {
      dict set block_lengths $index $length
    }
  }
  close $file
}

# The next chain element on a net: a scan input, a lockup latch or a block's
# scan input, found through the buffers that repair may have put in between.
# The scan_out port ends the search.
proc chain_next {net chain} {
  set pending [list $net]
  for {set step 0} {$step < 64 && [llength $pending]} {incr step} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {"scan_out\[$chain\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      return port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin  [[$iterm getMTerm] getName]
      if {([string match SDFH* $cell] && $pin eq "SI") || ([string match DLL* $cell] && $pin eq "D")
          || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        return $iterm
      }
      if {[string match BUF* $cell]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set chain_count [dict get $target chains]
set lengths {}
set problems {}
set seen [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last_flop ""
  set last_clock ""
  set latch_pending 0
  set reached 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set next_element [chain_next $net $chain]
    if {$next_element eq "port"} {
      set reached 1
      break
    }
    if {$next_element eq ""} {
      break
    }
    set inst [$next_element getInst]
    set cell [[$inst getMaster] getName]
    set pin  [[$next_element getMTerm] getName]
    if {[string match SDFH* $cell]} {
      set clock [scan_clock_port [$inst findITerm CLK]]
      if {$last_clock ne "" && $clock ne $last_clock && !$latch_pending} {
        lappend problems "chain $chain: no lockup latch before [$inst getName]"
      }
      if {[dict exists $seen [$inst getName]]} {
        lappend problems "chain $chain: [$inst getName] is in two chains"
        break
      }
      dict set seen [$inst getName] 1
      incr length
      set last_flop [$inst getName]
      set last_clock $clock
      set latch_pending 0
      set net [[$inst findITerm QN] getNet]
    } elseif {[string match DLL* $cell]} {
      set latch_pending 1
      set net [[$inst findITerm Q] getNet]
    } else {
      regexp {^scan_in\[(\d+)\]$} $pin -> index
      incr length [expr {[dict exists $block_lengths $index] ? [dict get $block_lengths $index] : 0}]
      set last_clock [scan_clock_port [$inst findITerm clk]]
      set latch_pending 0
      set net [[$inst findITerm scan_out\[$index\]] getNet]
    }
  }
  if {!$reached} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  }
  foreach path $sync_paths {
    if {[string match $path/stage1* $last_flop]} {
      lappend problems "chain $chain ends on synchronizer stage $last_flop"
    }
  }
  lappend lengths $length
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check [expr {![llength $problems]}] "scan chains" \
  [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "$chain_count chains traced"}]
check [expr {[dict size $seen] == $scan_flops}] "scan flops in chains" "[dict size $seen] of $scan_flops"
check [expr {$longest > 0 && ($longest - $shortest <= 0.01 * $longest || $longest - $shortest <= 1)}] \
  "chain balance" "lengths $shortest to $longest"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all targets met"
