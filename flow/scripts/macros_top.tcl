# ============================================================================
# macros_top.tcl  Partition row and staging memories
# ============================================================================

# The four partitions stand upright in one row, west to east in instance
# order, between the south strip and the north strip, with the west column
# before them and channels between them. The staging memories stand at the
# foot of the west column, flush with the core, mirrored (MY) so that their
# pins face the logic east of them.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set partitions {}
set staging {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sic_part       { lappend partitions [$inst getName] }
    fakeram_256x64 { lappend staging [$inst getName] }
  }
}
if {[llength $partitions] != 4 || [llength $staging] != 2} {
  utl::error FLW 930 "macros_top: expected 4 partitions and 2 staging macros, found [llength $partitions] and [llength $staging]"
}

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------

set partition_width [expr {double([[[$block findInst [lindex $partitions 0]] getMaster] getWidth]) / $units}]
set index 0
foreach name [lsort -dictionary $partitions] {
  set x [expr {$::env(WEST_COLUMN) + $index * ($partition_width + $::env(CHANNEL))}]
  place_macro -macro_name $name -location [list $x $::env(SOUTH_STRIP)] -orientation R0
  incr index
}

# ----------------------------------------------------------------------------
# Staging memories
# ----------------------------------------------------------------------------

set west   [expr {double([$core xMin]) / $units}]
set bottom [expr {double([$core yMin]) / $units}]
set height [expr {double([[[$block findInst [lindex $staging 0]] getMaster] getHeight]) / $units}]
# The two stand 4 um apart, the two 2 um halos, so that the router can
# reach the pins at their ends
set gap 4.0
set index 0
foreach name [lsort -dictionary $staging] {
  place_macro -macro_name $name -location [list $west [expr {$bottom + $index * ($height + $gap)}]] -orientation MY
  incr index
}

foreach name [concat $partitions $staging] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 931 [format "macros_top: %s %s at (%.3f %.3f)" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
}
