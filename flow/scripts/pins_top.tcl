# ============================================================================
# pins_top.tcl  Block pin sides and fixed pins
# ============================================================================

# Samples and coefficients enter on the west edge, the output leaves on the
# east edge, and clock, reset, ring, TAP and scan pins sit on the south edge.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]

proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------

# The staging memories fill the foot of the west column, so the coefficient
# port sits just above them and the samples above that, toward the north
# strip that carries them east.
set staging_master [[ord::get_db] findMaster fakeram_256x64]
set staging_top [expr {2.0 * [$staging_master getHeight] / $units + 4.0}]
set split [format %.1f [expr {$staging_top + 0.25 * ($die_height - $staging_top)}]]
set_io_pin_constraint -region left:$staging_top-$split -pin_names [port_names $block {coef_*}]
set_io_pin_constraint -region left:$split-[format %.1f [expr {$die_height - 2.0}]] \
  -pin_names [port_names $block {smp_*}]

# The merge runs along the south strip, so the output leaves low on the east
set_io_pin_constraint -region right:2.0-[format %.1f [expr {0.5 * $die_height}]] \
  -pin_names [port_names $block {out_*}]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

set pin_layer M5
set pin_size  {0.024 0.240}
# The clock enters below the middle of the partition row, where the
# partition trunk branches
set partition_master [[ord::get_db] findMaster sic_part]
set partition_width [expr {double([$partition_master getWidth]) / $units}]
set row_middle [expr {$::env(WEST_COLUMN) + 2 * $partition_width + 1.5 * $::env(CHANNEL)}]
place_pin -pin_name clk -layer $pin_layer -location [list $row_middle 0] \
  -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer -location [list [expr {$row_middle + 2.0}] 0] \
  -pin_size $pin_size -force_to_die_boundary

# Scan chain i starts in partition i div 4, so its pins sit under that
# partition's own scan pins
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set part [expr {$chain / 4}]
  set local [expr {$chain % 4}]
  set origin [expr {$::env(WEST_COLUMN) + $part * ($partition_width + $::env(CHANNEL))}]
  foreach direction {in out} {
    set mterm [$partition_master findMTerm scan_${direction}\[$local\]]
    set pin_box [$mterm getBBox]
    set x [expr {$origin + double([$pin_box xMin] + [$pin_box xMax]) / 2 / $units}]
    place_pin -pin_name scan_${direction}\[$chain\] -layer $pin_layer -location [list $x 0] \
      -pin_size $pin_size -force_to_die_boundary
  }
}

# Ring and TAP logic sits in the south strip under the west column
set_io_pin_constraint -region bottom:2.0-[format %.1f [expr {$::env(WEST_COLUMN) - 2.0}]] \
  -pin_names [port_names $block {ring_* tap_* test_mode scan_en}]
