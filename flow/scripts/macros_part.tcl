# ============================================================================
# macros_part.tcl  Partition memory placement
# ============================================================================

# The symbol-buffer macros stand upright in two columns at the west and east
# edges of the core, flush with it so that no short rows are left outside
# them. All their pins are on the left edge, so the west column is mirrored
# (MY) and the east column is not, and both face the datapath between them.
# Macro A of each bank is in the west column and macro B in the east column,
# which splits the sample beat the same way. The coefficient memory stands at
# the foot of the west column.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set buffers {}
set coefficients {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend buffers [$inst getName] }
    fakeram_256x64  { lappend coefficients [$inst getName] }
  }
}
if {[llength $buffers] != 4 || [llength $coefficients] != 1} {
  utl::error FLW 920 "macros_part: expected 4 symbol-buffer and 1 coefficient macros, found [llength $buffers] and [llength $coefficients]"
}

# Instance names sort as bank 0 A, bank 0 B, bank 1 A, bank 1 B
set buffers [lsort -dictionary $buffers]
lassign $buffers bank0_a bank0_b bank1_a bank1_b
set coefficient [lindex $coefficients 0]

set buffer_height      [expr {double([[[$block findInst $bank0_a] getMaster] getHeight]) / $units}]
set buffer_width       [expr {double([[[$block findInst $bank0_a] getMaster] getWidth]) / $units}]
set coefficient_height [expr {double([[[$block findInst $coefficient] getMaster] getHeight]) / $units}]

# place_macro puts the pins on the M4 tracks, which can move a macro a few
# nanometres past the core edge. The top is then lowered by one track.
set track [[[[ord::get_db] getTech] findLayer M4] getPitch]
proc place_in_core {name x y orientation track} {
  set block [ord::get_db_block]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  if {[[$inst getBBox] yMax] > [[$block getCoreArea] yMax]} {
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation $origin_x [expr {$origin_y - $track}]
  }
}

set west [expr {double([$core xMin]) / $units}]
set east [expr {double([$core xMax]) / $units - $buffer_width}]
set top  [expr {double([$core yMax]) / $units}]

# ----------------------------------------------------------------------------
# West column, mirrored
# ----------------------------------------------------------------------------

# Macros in a column stand 4 um apart, the two 2 um halos, so that the
# router can reach the pins at their ends
set gap 4.0
place_in_core $bank0_a $west [expr {$top - $buffer_height}] MY $track
place_in_core $bank1_a $west [expr {$top - 2 * $buffer_height - $gap}] MY $track
place_in_core $coefficient $west [expr {$top - 2 * $buffer_height - $coefficient_height - 2 * $gap}] MY $track

# ----------------------------------------------------------------------------
# East column
# ----------------------------------------------------------------------------

place_in_core $bank0_b $east [expr {$top - $buffer_height}] R0 $track
place_in_core $bank1_b $east [expr {$top - 2 * $buffer_height - $gap}] R0 $track

foreach name [concat $buffers $coefficients] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 921 [format "macros_part: %s %s at (%.3f %.3f)" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
}
