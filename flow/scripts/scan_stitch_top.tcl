# ============================================================================
# scan_stitch_top.tcl  Top scan stitch and port buffer clean-up
# ============================================================================

# The top's chains are stitched by the partition's stitcher with stitch_top
# set (scan_stitch.tcl names what that changes); this file then removes the
# port buffers that the stitch left without loads.

set stitch_top 1
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# The flow buffered the scan ports before the chains existed. Stitching
# takes the ports off those buffers, which then drive nothing, and a netlist
# written with them keeps a second driver under the port's name. Buffers and
# inverters without loads go, with the tie cells behind them, until none is
# left.
set block [ord::get_db_block]
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output eq "" || $output eq "NULL"} continue
    if {[$output getBTermCount] > 0 || [$output getITermCount] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set found 1
  }
}

# Nets left with no connection at all
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 915 "scan_stitch_top: $removed unloaded port buffers removed"
