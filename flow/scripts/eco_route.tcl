# ============================================================================
# eco_route.tcl  Setup ECO on the detailed-routed top by threshold swap
# ============================================================================

# Sourced before fill (PRE_FILLCELL_TCL, given by flow.mk) on the
# detailed-routed top. The layout is extracted (OpenRCX, the platform's
# rules) and the setup misses that the routed parasitics leave are repaired
# by threshold-voltage swaps only: an ASAP7 cell and its LVT, RVT and SLVT
# twins share one outline and one pin layout, so a swap leaves placement
# and routing legal and needs no detailed routing again. The resizer's own
# repair (repair_timing -sequence vt_swap) crashes on the routed top, so the
# swaps are chosen here: in each round, on the worst path to each endpoint
# within the margin, the stage of the largest delay that has a faster twin.
# Hold is read before and after, and if the swaps break it, all are undone.
# Ahead of the setup swaps, the driver of each net whose slew exceeds
# ECO_SLEW_TARGET ps at one of its pins is swapped to its faster twin.
#
# The flow's constraints are those of mode merged (func with test_mode and
# scan_en free), which times the paths of func, capture and mbist at the
# functional clock; shift, at its own clock, is sign-off's alone.

proc eco_slack {stage} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "eco_route: %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $stage \
    [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
  return [list $setup $hold]
}

set_propagated_clock [all_clocks]

# The extraction runs in a process of its own on the routed database.
# Run in this one, extract_parasitics drops the detailed router's patches
# from the database that fill then writes, and the GDS breaks the
# minimum-area and corner-spacing rules by the thousand.
set eco_spef $::env(RESULTS_DIR)/5_2_eco.spef
set eco_script $::env(RESULTS_DIR)/5_2_eco_extract.tcl
set file [open $eco_script w]
puts $file "read_db $::env(RESULTS_DIR)/5_2_route.odb"
puts $file "define_process_corner -ext_model_index 0 X"
puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $file "write_spef $eco_spef"
close $file
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $eco_script >@ stdout 2>@ stderr
read_spef $eco_spef

# The port budgets' reference registers are chosen again on the routed
# parasitics, as sign-off chooses them. The choice made after the tree had
# drifted by 15 ps at the fast corner on top-route-17, where an input path
# read +3.0 ps of hold here and -1.6 ps at sign-off.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

lassign [eco_slack "routed, before the ECO"] setup_before hold_before

# ----------------------------------------------------------------------------
# Faster twins
# ----------------------------------------------------------------------------

# The faster twin of a cell: RVT to LVT, LVT to SLVT
proc eco_faster {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
    set twin $stem[expr {$vt eq "R" ? "L" : "SL"}]
    if {[llength [get_lib_cells -quiet */$twin]]} { return $twin }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# repair_design aims 35 % under the limit on the global-route estimate
# (grt_post_top.tcl), and a few long routed nets can still end above it.
# Each net whose slew exceeds ECO_SLEW_TARGET ps at one of its pins gets
# the faster twin of its driver, which drives the same wire harder, in
# rounds until no net is over the target or none has a twin left. Clock
# nets are the tree's and are left alone.
proc eco_slew_drivers {target} {
  set drivers [dict create]
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
    set pins [get_pins -quiet -of_objects $net]
    set worst 0.0
    set driver ""
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew }
      if {[get_property $pin direction] eq "output"} { set driver $pin }
    }
    if {$worst > $target && $driver ne ""} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $worst
    }
  }
  return $drivers
}

set slew_swaps {}
for {set round 0} {$round < 3} {incr round} {
  set drivers [eco_slew_drivers $::env(ECO_SLEW_TARGET)]
  set chosen 0
  dict for {name slew} $drivers {
    set inst [get_cells $name]
    set twin [eco_faster [get_property $inst ref_name]]
    if {$twin eq ""} {
      puts [format "eco_route: slew %.1f ps on the net of %s, no faster twin" $slew $name]
      continue
    }
    lappend slew_swaps [list $name [get_property $inst ref_name] $twin]
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    puts [format "eco_route: slew %.1f ps on the net of %s, swapped to %s" $slew $name $twin]
    incr chosen
  }
  if {!$chosen} break
}
set over [eco_slew_drivers $::env(ECO_SLEW_TARGET)]
puts "eco_route: [llength $slew_swaps] slew swaps, [dict size $over] nets over $::env(ECO_SLEW_TARGET) ps left"
eco_slack "after the slew swaps"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Greedy rounds: on the worst path to each endpoint within the margin, the
# stage of the largest delay that has a faster twin is swapped.
# An endpoint on a partition's pin is timed here through the partition's
# view, whose arc holds the partition's own clock and input path without the
# derate that flat timing applies to them, and at an ideal input slew. Such
# a path can read some 60 ps better here than flat, so these endpoints are
# repaired to ECO_PART_SETUP_MARGIN ps.
# find_timing_paths and path points speak the libraries' unit, ps
set margin $::env(ECO_SETUP_MARGIN)
set part_margin $::env(ECO_PART_SETUP_MARGIN)
set block [ord::get_db_block]
set swaps {}
proc eco_on_partition {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  return [expr {$cell ne "" && [get_property $cell ref_name] eq "sic_part"}]
}
for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
  set found [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max [expr {max($margin, $part_margin)}] -sort_by_slack]
  set paths {}
  foreach path $found {
    set end [get_property $path endpoint]
    set limit [expr {[eco_on_partition $end] ? $part_margin : $margin}]
    if {[get_property $path slack] < $limit} { lappend paths $path }
  }
  if {![llength $paths]} break
  set chosen [dict create]
  foreach path $paths {
    set best ""
    set best_delay -1
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      # Output pins of cells only: a path may end on an output port
      if {$previous ne "" && [get_property $pin direction] eq "output"
          && ![llength [get_ports -quiet [get_full_name $pin]]]} {
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set twin [eco_faster [get_property $inst ref_name]]
        if {$twin ne "" && ![dict exists $chosen $name] && $arrival - $previous > $best_delay} {
          set best $name
          set best_twin $twin
          set best_delay [expr {$arrival - $previous}]
        }
      }
      set previous $arrival
    }
    if {$best ne ""} { dict set chosen $best $best_twin }
  }
  if {![dict size $chosen]} {
    puts "eco_route: no faster twin left on the paths to [llength $paths] endpoints within the margin"
    break
  }
  dict for {name twin} $chosen {
    set inst [get_cells $name]
    lappend swaps [list $name [get_property $inst ref_name] $twin]
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
  }
  eco_slack "round $round, [dict size $chosen] swaps ([llength $swaps] in all), [llength $paths] endpoints within $margin ps (partition pins $part_margin ps)"
}
lassign [eco_slack "after [llength $swaps] threshold swaps"] setup_after hold_after
foreach swap $swaps { puts "eco_route: swap [join $swap { }]" }
if {[llength $swaps] && $hold_after < min(0.0, $hold_before)} {
  puts "eco_route: the swaps broke hold, undone"
  foreach swap $swaps {
    lassign $swap name before
    replace_cell [get_cells $name] [lindex [get_lib_cells */$before] 0]
  }
  eco_slack "after the undo"
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Hold below ECO_HOLD_MARGIN ps on the routed parasitics is repaired the
# other way: on the shortest path to each such endpoint, the data stage with
# the most setup slack that has a slower twin (SLVT to LVT, LVT to RVT) is
# swapped, if its setup slack exceeds ECO_HOLD_SETUP_GUARD ps. Clock-tree
# cells are left alone. If the swaps take setup below the lower of zero
# and its figure before them, all are undone. The margin covers the
# distance between this session, with both corners loaded, and sign-off's
# at the fast corner alone.
proc eco_slower {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} {
    set twin $stem[expr {$vt eq "SL" ? "L" : "R"}]
    if {[llength [get_lib_cells -quiet */$twin]]} { return $twin }
  }
  return ""
}

proc eco_drives_clock {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

lassign [eco_slack "before the hold swaps"] setup_before hold_before
set guard $::env(ECO_HOLD_SETUP_GUARD)
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_swaps {}
if {$hold_before * 1e12 < $hold_margin} {
  for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                 -slack_max $hold_margin -sort_by_slack]
    if {![llength $paths]} break
    # The candidates of every path are read first and their setup slack
    # after, since reading a pin's slack while walking the paths crashes
    set candidates {}
    foreach path $paths {
      set stages {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        # The path's first point is the launching register's output (or an
        # input port): the register is a stage too
        if {[get_property $pin direction] ne "output" || [llength [get_ports -quiet [get_full_name $pin]]]} continue
        set inst [get_cells -of_objects $pin]
        if {[eco_drives_clock $inst]} continue
        set twin [eco_slower [get_property $inst ref_name]]
        if {$twin eq ""} continue
        lappend stages [list [get_full_name $inst] [get_full_name $pin] $twin]
      }
      lappend candidates $stages
    }
    set chosen [dict create]
    foreach stages $candidates {
      set best ""
      set best_slack $guard
      foreach stage $stages {
        lassign $stage name pin_name twin
        if {[dict exists $chosen $name]} continue
        set slack [get_property [get_pins $pin_name] slack_max]
        if {$slack > $best_slack} {
          set best $name
          set best_twin $twin
          set best_slack $slack
        }
      }
      if {$best ne ""} { dict set chosen $best $best_twin }
    }
    if {![dict size $chosen]} {
      puts "eco_route: no slower twin with setup room left on the paths to [llength $paths] endpoints under the hold margin"
      break
    }
    dict for {name twin} $chosen {
      set inst [get_cells $name]
      lappend hold_swaps [list $name [get_property $inst ref_name] $twin]
      replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    }
    eco_slack "hold round $round, [dict size $chosen] swaps ([llength $hold_swaps] in all), [llength $paths] endpoints under the hold margin"
  }
}
lassign [eco_slack "after [llength $hold_swaps] hold swaps"] setup_after hold_after
foreach swap $hold_swaps { puts "eco_route: hold swap [join $swap { }]" }
if {[llength $hold_swaps] && $setup_after < min(0.0, $setup_before)} {
  puts "eco_route: the hold swaps broke setup, undone"
  foreach swap $hold_swaps {
    lassign $swap name before
    replace_cell [get_cells $name] [lindex [get_lib_cells */$before] 0]
  }
  eco_slack "after the undo"
}
