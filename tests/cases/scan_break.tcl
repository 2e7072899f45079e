# ============================================================================
# scan_break.tcl  Netlist copy with two scan links swapped
# ============================================================================

# The scan inputs of the 101st and 142nd flops of one chain trade nets. The
# chain then runs from its head to the 100th flop and on from the 142nd, so
# it is 41 flops short and of the opposite inversion, and flops 101 to 141
# shift in a closed ring of their own.

proc fail {message} {
  puts stderr "scan_break: $message"
  exit 1
}

if {$argc != 4} {
  fail "usage: tclsh scan_break.tcl NETLIST CHAIN_DESCRIPTION OUT_NETLIST CHAIN"
}
lassign $argv netlist description out chain
set positions {101 142}

# Flops of the chain in order
set file [open $description r]
set current -1
set flops {}
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> current]} {
    continue
  }
  if {$current == $chain && [regexp {^\s+flop (\S+) (\S+) } $line -> name master]} {
    lappend flops [list $name $master]
  }
}
close $file
if {[llength $flops] < [lindex $positions end]} {
  fail "chain $chain has [llength $flops] flops, too few to break"
}

set file [open $netlist r]
set text [read $file]
close $file

# Start and end of the net on the SI pin of one flop
proc scan_input {text name master} {
  set plain [string map {\\ ""} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $plain]} {
    set header "$master $plain ("
  } else {
    set header "$master \\$plain  ("
  }
  set start [string first $header $text]
  if {$start < 0} {
    fail "flop $plain not found in the netlist"
  }
  set end [string first ";" $text $start]
  set pin [string first ".SI(" $text $start]
  if {$pin < 0 || $pin > $end} {
    fail "flop $plain has no SI connection"
  }
  set first [expr {$pin + 4}]
  if {[string index $text $first] eq "\\"} {
    set last [string first " " $text $first]
  } else {
    set last [expr {[string first ")" $text $first] - 1}]
  }
  return [list $first $last]
}

set spans {}
foreach position $positions {
  lassign [lindex $flops [expr {$position - 1}]] name master
  lappend spans [scan_input $text $name $master]
}
lassign [lindex $spans 0] first_start first_end
lassign [lindex $spans 1] second_start second_end
set first_net  [string range $text $first_start $first_end]
set second_net [string range $text $second_start $second_end]

# Replace the later span first, so that the earlier offsets stay valid
if {$first_start < $second_start} {
  set text [string replace $text $second_start $second_end $first_net]
  set text [string replace $text $first_start $first_end $second_net]
} else {
  set text [string replace $text $first_start $first_end $second_net]
  set text [string replace $text $second_start $second_end $first_net]
}

set file [open $out w]
puts -nonewline $file $text
close $file
puts "scan_break: chain $chain, scan inputs of flops [join $positions { and }] swapped ([string trim $first_net] and [string trim $second_net])"
