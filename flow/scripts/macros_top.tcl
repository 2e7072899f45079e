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
# Channels between the partitions
# ----------------------------------------------------------------------------

# The partitions take M1 to M6 and the top's M7 runs north-south only, so a
# wire from a channel between two partitions to any other channel, to the
# west column or to the east edge must run down to the south strip (or up to
# the north strip) and back. Placement, the tree builder and repair count
# the straight distance instead. On the views of a placed partition the tree
# builder put the root of the register tree in the channel between
# partitions 1 and 2 and drove two of its four branches across partition 1
# (884 ps of slew at their inputs), and a distributor gate in the channel
# between partitions 0 and 1 drove a wire to the west edge (1,074 ps of
# slew). The channels between the partitions therefore hold no cells: every
# top cell stands in the south strip, the north strip, the west column or
# the east channel, where the straight distance is the wire's.
set placed [lsort -dictionary $partitions]
for {set index 0} {$index < 3} {incr index} {
  set west_box [[$block findInst [lindex $placed $index]] getBBox]
  set east_box [[$block findInst [lindex $placed [expr {$index + 1}]]] getBBox]
  set x0 [$west_box xMax]
  set x1 [$east_box xMin]
  set y0 [expr {min([$west_box yMin], [$east_box yMin])}]
  set y1 [expr {max([$west_box yMax], [$east_box yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  utl::info FLW 932 [format "macros_top: channel %d, (%.3f %.3f) to (%.3f %.3f), holds no cells" $index \
    [expr {double($x0) / $units}] [expr {double($y0) / $units}] [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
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
