# ============================================================================
# scan_table.tcl  Expected chain behaviour from the chain description
# ============================================================================

proc fail {message} {
  puts stderr "scan_table: $message"
  exit 1
}

if {$argc != 5} {
  fail "usage: tclsh scan_table.tcl BENCH CLOCKS DESCRIPTION BLOCK_DESCRIPTION|- OUT_DIR"
}
lassign $argv bench clocks description block_description out_dir

# ----------------------------------------------------------------------------
# Description reader
# ----------------------------------------------------------------------------

# Returns a list of chains, each {index in out length elements}. An element
# is {flop name master clock}, {latch name master clock} or
# {block instance chain length}.
proc read_description {path} {
  if {![file readable $path]} {
    fail "chain description $path not found"
  }
  set file [open $path r]
  set chains {}
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+)$} $line -> index in out length]} {
      if {$index != [llength $chains]} {
        fail "$path:$number: chain $index out of order"
      }
      lappend chains [list $index $in $out $length {}]
      continue
    }
    if {![llength $chains]} {
      fail "$path:$number: element before the first chain"
    }
    if {[regexp {^\s+(flop|latch) (\S+) (\S+) (\S+)$} $line -> kind name master clock]} {
      set element [list $kind $name $master $clock]
    } elseif {[regexp {^\s+block (\S+) chain (\d+) length (\d+)$} $line -> instance block_chain length]} {
      set element [list block $instance $block_chain $length]
    } else {
      fail "$path:$number: unreadable line '$line'"
    }
    set chain [lindex $chains end]
    lset chain 4 [concat [lindex $chain 4] [list $element]]
    lset chains end $chain
  }
  close $file
  if {![llength $chains]} {
    fail "$path holds no chain"
  }
  return $chains
}

# Verilog name of a database instance name, escaped where needed
proc verilog_name {name} {
  set plain [string map {\\ ""} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $plain]} {
    return $plain
  }
  return "\\$plain "
}

# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------

# Every ASAP7 scan flop has only an inverted output (QN), and the stitch
# connects QN to the next scan input, so each flop inverts. A lockup latch
# passes its input through in the low clock phase and adds neither a cycle
# nor an inversion.
proc walk {elements prefix} {
  global clocks block_chains taps seen_names
  set stages 0
  set parity 0
  foreach element $elements {
    set kind [lindex $element 0]
    switch $kind {
      flop {
        lassign $element kind name master clock
        if {![string match SDF* $master]} {
          fail "flop $name has master $master, which is not a known scan flop"
        }
        if {$clock ni $clocks} {
          fail "flop $name is clocked by $clock, which the bench does not drive"
        }
        set path "$prefix.[verilog_name $name]"
        if {[dict exists $seen_names $path]} {
          fail "flop $name appears twice"
        }
        dict set seen_names $path 1
        incr stages
        set parity [expr {!$parity}]
        lappend taps [list $stages $parity $path [string map {\\ ""} $name]]
      }
      latch {
        lassign $element kind name master clock
        if {![string match DLL* $master]} {
          fail "lockup latch $name has master $master, expected a DLL latch"
        }
        if {$clock ni $clocks} {
          fail "lockup latch $name is clocked by $clock, which the bench does not drive"
        }
      }
      block {
        lassign $element kind instance block_chain length
        if {![info exists block_chains]} {
          fail "block $instance appears, but no block description was given"
        }
        if {$block_chain >= [llength $block_chains]} {
          fail "block $instance chain $block_chain is not in the block description"
        }
        set inner [lindex $block_chains $block_chain]
        if {[lindex $inner 3] != $length} {
          fail "block $instance chain $block_chain is $length long here and [lindex $inner 3] in the block description"
        }
        set outer_taps $taps
        set taps {}
        lassign [walk [lindex $inner 4] "$prefix.[verilog_name $instance]"] inner_stages inner_parity
        foreach tap $taps {
          lassign $tap tap_stages tap_parity path name
          lappend outer_taps [list [expr {$stages + $tap_stages}] [expr {$parity ^ $tap_parity}] $path \
                                   "[string map {\\ ""} $instance]/$name"]
        }
        set taps $outer_taps
        incr stages $inner_stages
        set parity [expr {$parity ^ $inner_parity}]
      }
    }
  }
  return [list $stages $parity]
}

# ----------------------------------------------------------------------------
# Tables for the bench
# ----------------------------------------------------------------------------

set chains [read_description $description]
if {$block_description ne "-"} {
  set block_chains [read_description $block_description]
  set seen_names {}
  foreach chain $block_chains {
    lassign $chain index in out length elements
    set taps {}
    lassign [walk $elements ""] stages parity
    if {$stages != $length} {
      fail "block chain $index holds $stages flops but is described as $length long"
    }
  }
}

file mkdir $out_dir
set chain_file [open $out_dir/chains.txt w]
set tap_file   [open $out_dir/taps.txt w]
set task_file  [open $out_dir/scan_taps.svh w]

set seen_names {}
set all_taps {}
foreach chain $chains {
  lassign $chain index in out length elements
  set taps {}
  lassign [walk $elements "$bench.dut"] stages parity
  if {$stages != $length} {
    fail "chain $index holds $stages flops but is described as $length long"
  }
  puts $chain_file "$index $in $out $length $parity"
  foreach tap $taps {
    lappend all_taps [list $index {*}$tap]
  }
}

puts $task_file "localparam int TAPS = [llength $all_taps];"
puts $task_file "logic \[TAPS-1:0\] tap_value;"
puts $task_file "task read_taps;"
set position 0
foreach tap $all_taps {
  lassign $tap index stages parity path name
  puts $tap_file "$index $stages $parity $name"
  puts $task_file "  tap_value\[$position\] = $path.QN;"
  incr position
}
puts $task_file "endtask"

close $chain_file
close $tap_file
close $task_file
puts "scan_table: [llength $chains] chains, [llength $all_taps] flops"
