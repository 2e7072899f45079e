# ============================================================================
# pins_part.tcl  Partition pin sides and fixed pins
# ============================================================================

# Samples enter on the north edge. Coefficient writes, sequencer commands,
# the equalized output, MBIST, clock, reset and scan use the south edge.
# Both stay between the macro columns, where the datapath is.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]

set memory [[ord::get_db] findMaster fakeram_256x128]
set column [expr {double([$memory getWidth]) / $units + 4.0}]
set west   [format %.2f $column]
set east   [format %.2f [expr {$die_width - $column}]]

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
# North edge
# ----------------------------------------------------------------------------

set_io_pin_constraint -region top:$west-$east -pin_names [port_names $block {ld_*}]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# The clock enters at the middle. Each scan chain owns a quarter of the
# datapath from west to east, so its pins sit under that quarter.
set pin_layer M5
set pin_size  {0.024 0.240}
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_width / 2}] 0] \
  -pin_size $pin_size -force_to_die_boundary

set chains $::env(SCAN_CHAINS)
set quarter [expr {($east - $west) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set middle [expr {$west + ($chain + 0.5) * $quarter}]
  place_pin -pin_name scan_in\[$chain\] -layer $pin_layer -location [list [expr {$middle - 1.0}] 0] \
    -pin_size $pin_size -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer $pin_layer -location [list [expr {$middle + 1.0}] 0] \
    -pin_size $pin_size -force_to_die_boundary
}

set_io_pin_constraint -region bottom:$west-$east \
  -pin_names [port_names $block {rst_n cw_* seq_* eq_* bist_* test_mode scan_en}]
