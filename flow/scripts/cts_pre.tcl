# ============================================================================
# cts_pre.tcl  Clock-tree set-up, sourced by ORFS before clock_tree_synthesis
# ============================================================================

# Clock wires are estimated on M5 (about 19 ohm/um) rather than the
# platform's 51 ohm/um default, which would make the builder buffer for
# wire that is not there.
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, which clocks them
# well ahead of the flops. Their clock pins are taken off the clock net
# here and hung on a leaf of the register tree by cts_post.tcl, so that
# they sit at the flops' insertion delay (clock plan, specification 8).
# CTS_DETACH_MASTERS lists the macro masters so treated. Hardened blocks
# (CTS_TRUNK_MASTERS) are taken off as well, and cts_post.tcl gives them a
# trunk of their own.
set ::cts_detached {}
set detach_masters {}
foreach name {CTS_DETACH_MASTERS CTS_TRUNK_MASTERS} {
  if {[info exists ::env($name)]} { lappend detach_masters {*}$::env($name) }
}
if {[llength $detach_masters]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $detach_masters} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk CLK}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend ::cts_detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "cts_pre: [llength $::cts_detached] macro clock pins taken off the tree"
  foreach entry $::cts_detached { puts "cts_pre:   [join $entry { }]" }
}
