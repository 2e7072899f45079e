# ============================================================================
# phys_report.tcl  Outline, utilization and Vt mix of both levels
# ============================================================================

# Run in openroad on the databases named in PHYS_PART_ODB and PHYS_TOP_ODB.
# Both are opened side by side, so the block totals count every partition
# instance of the top with the partition's own cells.

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc open_level {variable design} {
  set path [setting $variable ""]
  if {![file isfile $path]} {
    fail "$variable: $path is missing"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "$variable: $path cannot be read: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [[$chip getBlock] getName] ne $design} {
    fail "$variable: $path does not hold $design"
  }
  return [list $path [$chip getBlock]]
}

lassign [open_level PHYS_PART_ODB sic_part]    part_file part_block
lassign [open_level PHYS_TOP_ODB  muntjac_sic] top_file  top_block

set utilization_limit [setting PHYS_UTILIZATION_LIMIT 54]
set slvt_limit        [setting PHYS_SLVT_LIMIT 32]
set aspect_target     [setting PHYS_ASPECT 1.6]
set aspect_tolerance  [setting PHYS_ASPECT_TOLERANCE 1]
set problems {}

# ============================================================================
# Cell census
# ============================================================================

# Fillers and decaps are not cells of the design. Taps count as area but not
# in the Vt mix, which is a share of the logic cells.
proc census {block} {
  set units [$block getDbUnitsPerMicron]
  set counts [dict create logic 0 SL 0 L 0 R 0 other 0 logic_area 0.0 SL_area 0.0 \
                          tap_area 0.0 macro_area 0.0 wired 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set type [$master getType]
    if {[$master isBlock]} {
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    } elseif {[$master isFiller] || $type eq "CORE_SPACER"} {
      continue
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
    } else {
      dict incr counts logic
      dict set counts logic_area [expr {[dict get $counts logic_area] + $area}]
      if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        set vt other
      }
      dict incr counts $vt
      if {$vt eq "SL"} {
        dict set counts SL_area [expr {[dict get $counts SL_area] + $area}]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set counts wired 1
      break
    }
  }
  return $counts
}

proc box_um {box units} {
  list [expr {double([$box dx]) / $units}] [expr {double([$box dy]) / $units}]
}

set part [census $part_block]
set top  [census $top_block]
set top_units [$top_block getDbUnitsPerMicron]

# ============================================================================
# Outlines
# ============================================================================

puts "physical report: sic_part from $part_file, muntjac_sic from $top_file"
puts ""
puts [format "  %-12s %20s %20s %8s  %s" level "die (um)" "core (um)" aspect routed]
foreach {level block counts} [list sic_part $part_block $part muntjac_sic $top_block $top] {
  set block_units [$block getDbUnitsPerMicron]
  lassign [box_um [$block getDieArea] $block_units] die_width die_height
  lassign [box_um [$block getCoreArea] $block_units] core_width core_height
  dict set outline $level [list $die_width $die_height $core_width $core_height]
  puts [format "  %-12s %9.3f x %-8.3f %9.3f x %-8.3f %8.3f  %s" $level $die_width $die_height \
          $core_width $core_height [expr {$die_width / $die_height}] [expr {[dict get $counts wired] ? "yes" : "no"}]]
}

lassign [dict get $outline muntjac_sic] die_width die_height
set aspect [expr {$die_width / $die_height}]
set aspect_error [expr {100.0 * abs($aspect / $aspect_target - 1)}]
set verdict pass
if {$aspect_error > $aspect_tolerance} {
  set verdict FAIL
  lappend problems [format "die aspect %.3f, %.2f %% from %s" $aspect $aspect_error $aspect_target]
}
puts ""
puts [format "  die aspect of muntjac_sic %.3f:1, %.2f %% from %s:1 (tolerance %s %%)  %s" \
        $aspect $aspect_error $aspect_target $aspect_tolerance $verdict]

# The top must place the partition as it was built
lassign [dict get $outline sic_part] part_width part_height
set instances 0
set mismatched {}
foreach inst [$top_block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "sic_part"} {
    continue
  }
  incr instances
  set width  [expr {double([$master getWidth]) / $top_units}]
  set height [expr {double([$master getHeight]) / $top_units}]
  if {abs($width - $part_width) > 0.001 || abs($height - $part_height) > 0.001} {
    lappend mismatched [format "%s %.3f x %.3f" [$inst getName] $width $height]
  }
  set box [$inst getBBox]
  puts [format "  %-20s at %8.3f, %8.3f um, %s" [string map {\\ ""} [$inst getName]] [expr {double([$box xMin]) / $top_units}] \
          [expr {double([$box yMin]) / $top_units}] [$inst getOrient]]
}
if {$instances == 0} {
  fail "muntjac_sic places no sic_part"
}
if {[llength $mismatched]} {
  lappend problems "partition outline at the top differs from the partition die: [join $mismatched {, }]"
}

# ============================================================================
# Utilization
# ============================================================================

# The plan's 54 % is the first share: cells, taps and macros over the core
# area of the routed partition. The second leaves the macros out of both
# sides. At the top the partitions count as macros.
set areas {}
foreach {level counts} [list sic_part $part muntjac_sic $top] {
  lassign [dict get $outline $level] - - core_width core_height
  set core  [expr {$core_width * $core_height}]
  set cells [expr {[dict get $counts logic_area] + [dict get $counts tap_area]}]
  set macros [dict get $counts macro_area]
  dict set areas $level [list $core [dict get $counts logic_area] [dict get $counts tap_area] $macros \
                              [expr {100.0 * ($cells + $macros) / $core}] [expr {100.0 * $cells / ($core - $macros)}]]
}
puts ""
puts [format "  %-40s %12s %12s %8s" utilization sic_part muntjac_sic limit]
set labels {
  "core area (um2)"
  "cell area (um2)"
  "tap area (um2)"
  "macro area (um2)"
  "cells, taps and macros over core"
  "cells and taps over core less macros"
}
set utilization [lindex [dict get $areas sic_part] 4]
set verdict ""
if {$utilization > $utilization_limit} {
  set verdict "  FAIL"
  lappend problems [format "sic_part utilization %.1f %%, limit %s %%" $utilization $utilization_limit]
}
for {set index 0} {$index < 6} {incr index} {
  set unit [expr {$index < 4 ? "" : " %"}]
  set limit [expr {$index == 4 ? "$utilization_limit %$verdict" : ""}]
  puts [format "  %-40s %10.1f%-2s %10.1f%-2s %8s" [lindex $labels $index] \
          [lindex [dict get $areas sic_part] $index] $unit [lindex [dict get $areas muntjac_sic] $index] $unit $limit]
}
if {![dict get $part wired]} {
  puts "  note: sic_part has no signal wiring yet, and the limit is meant for the routed partition"
}

# ============================================================================
# Vt mix
# ============================================================================

set block_counts [dict create]
foreach key {logic SL L R other logic_area SL_area} {
  dict set block_counts $key [expr {$instances * [dict get $part $key] + [dict get $top $key]}]
}

puts ""
puts [format "  %-26s %8s %8s %8s %8s %8s %10s %10s" level cells SLVT LVT RVT other "by count" "by area"]
foreach {level counts} [list sic_part $part muntjac_sic $top "block ($instances x sic_part + top)" $block_counts] {
  set logic [dict get $counts logic]
  if {$logic == 0} {
    lappend problems "$level has no logic cells"
    continue
  }
  set count_share [expr {100.0 * [dict get $counts SL] / $logic}]
  set area_share  [expr {100.0 * [dict get $counts SL_area] / [dict get $counts logic_area]}]
  set verdict ""
  if {$count_share > $slvt_limit} {
    set verdict "  FAIL"
    lappend problems [format "%s SLVT share %.1f %%, limit %s %%" $level $count_share $slvt_limit]
  }
  if {[dict get $counts other]} {
    lappend problems "$level has [dict get $counts other] cells of no known Vt"
  }
  puts [format "  %-26s %8d %8d %8d %8d %8d %9.1f%% %9.1f%%%s" $level $logic [dict get $counts SL] [dict get $counts L] \
          [dict get $counts R] [dict get $counts other] $count_share $area_share $verdict]
}
puts "  SLVT share by count and by area, limit $slvt_limit % of the cells of each level. Fillers, decaps and taps are not counted."

puts ""
foreach problem $problems {
  puts "FAIL: $problem"
}
set status [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts "RESULT phys $status"
exit [expr {$status eq "PASS" ? 0 : 1}]
