# ============================================================================
# dpl_reach.tcl  Longer legalization reach at the top
# ============================================================================

# The channels between the partitions hold no cells, so a buffer that
# repair or the tree builder drops over a partition has its nearest legal
# site in the south or north strip, up to half a partition's height (137 um)
# away. The legalizer's default reach (about 27 um) leaves such buffers
# unplaced (DPL-0036), so every detailed_placement of a stage that sources
# this file reaches TOP_DPL_MAX_DISPLACEMENT um instead.
if {[info commands ::dpl_stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::dpl_stock_detailed_placement
  proc ::detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args -max_displacement $::env(TOP_DPL_MAX_DISPLACEMENT)
    }
    ::dpl_stock_detailed_placement {*}$args
  }
}
