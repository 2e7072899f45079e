# ============================================================================
# scan_swap.tcl  Replace plain flops by scan flops
# ============================================================================

# scan_replace fails on asap7, so the swap is done on the database. Each
# DFFHQN becomes the SDFH of the same drive and Vt, which also has only QN.
# Asynchronous-clear flops (DFFASRHQN) and latches have no scan twin and stay.

source $::env(FLOW_SCRIPTS)/scan_clock.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# The TAP and its registers stay out of the chains, found by their clock
set excluded_clocks {}
if {[info exists ::env(SCAN_EXCLUDE_CLOCKS)]} {
  set excluded_clocks $::env(SCAN_EXCLUDE_CLOCKS)
}

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 901 "scan_swap: port scan_en is missing"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[string match DFF* $master_name] || [string match DH* $master_name] || [string match DL* $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  if {[scan_clock_port [$inst findITerm CLK]] in $excluded_clocks} {
    dict incr kept "$master_name on [scan_clock_port [$inst findITerm CLK]]"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "scan_swap: no SDFHx${drive} in Vt $vt"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net

  # Until the chains are stitched after placement, each flop shifts its own
  # output, which keeps every input driven without pulling cells together.
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

utl::info FLW 903 "scan_swap: $swapped flops replaced by SDFH"
dict for {master count} $kept {
  utl::info FLW 904 "scan_swap: $count $master left without scan"
}
