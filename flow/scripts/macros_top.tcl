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
# the east channel, where the straight distance is the wire's. Their row
# pieces are removed before the taps are placed, so that they get no taps or
# end caps either (a placement blockage over them left 6,096 end caps
# outside every row for the legalizer's check, DPL-0033).
set placed [lsort -dictionary $partitions]
set channels {}
for {set index 0} {$index < 3} {incr index} {
  set west_box [[$block findInst [lindex $placed $index]] getBBox]
  set east_box [[$block findInst [lindex $placed [expr {$index + 1}]]] getBBox]
  set x0 [$west_box xMax]
  set x1 [$east_box xMin]
  set y0 [expr {min([$west_box yMin], [$east_box yMin])}]
  set y1 [expr {max([$west_box yMax], [$east_box yMax])}]
  lappend channels [list $x0 $y0 $x1 $y1]
  utl::info FLW 932 [format "macros_top: channel %d, (%.3f %.3f) to (%.3f %.3f), holds no cells" $index \
    [expr {double($x0) / $units}] [expr {double($y0) / $units}] [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
}

# Each row that runs through a channel is rebuilt as the pieces beside it,
# on the same site grid
set split 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0} continue
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
    lappend cuts [list $x0 $x1]
  }
  if {![llength $cuts]} continue
  set site    [$row getSite]
  set pitch   [$row getSpacing]
  set orient  [$row getOrient]
  set dir     [$row getDirection]
  set name    [$row getName]
  set start   [$box xMin]
  set y       [$box yMin]
  set end     [$box xMax]
  set pieces  {}
  set from    $start
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    lappend pieces [list $from $x0]
    set from $x1
  }
  lappend pieces [list $from $end]
  odb::dbRow_destroy $row
  set piece_index 0
  foreach piece $pieces {
    lassign $piece p0 p1
    # The piece starts on the row's own site grid
    set origin [expr {$start + (($p0 - $start + $pitch - 1) / $pitch) * $pitch}]
    set sites  [expr {($p1 - $origin) / $pitch}]
    if {$sites <= 0} continue
    odb::dbRow_create $block ${name}_$piece_index $site $origin $y $orient $dir $sites $pitch
    incr piece_index
  }
  incr split
}
utl::info FLW 933 "macros_top: $split rows cut at the channels"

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
