# ============================================================================
# scan_en_timing.tcl  Scan-enable timing at the block's pins, read flat
# ============================================================================

# Run in sta for one corner (FLAT_CORNER) with the flat design of
# flat_timing.tcl (FLAT_TOP_NETLIST, FLAT_PART_NETLIST, FLAT_TOP_SPEF,
# FLAT_PART_SPEF). make scan-en-timing runs both corners.
#
# Sign-off times scan_en in mode shift against the SDC's budget, which counts
# from the mean register arrival. The tester needs the figures at the pins:
# how long before a clk edge scan_en must have settled, and how long after an
# edge it must hold. They are read here in mode shift with the SDC's clocks,
# uncertainty, derates and driving cell, but with scan_en's input delay
# counted from the ideal clk edge at the pin (0 ps), so that a path's slack
# gives the figure directly:
#
#   settle = shift period - setup slack  (per edge of scan_en: it falls before
#            the first capture pulse and rises before the next shift pulse)
#   hold   = - hold slack
#
# Every endpoint of scan_en is taken: the SE pins of the scan flops of both
# clocks, the clock gates' test enables and, inside the partitions, their own
# enable trees. Each figure names the worst endpoint and whether it lies in a
# partition. The reference pin of the SDC's budget and its clock arrival are
# printed too, so that the budget can be placed at the pins.

set flat_load_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
if {[llength $problems]} {
  fail [join $problems "; "]
}

set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc [file join $root constraints muntjac_sic.sdc]
set_propagated_clock [all_clocks]

# The SDC's budget for scan_en: its reference pin and that pin's arrival
set reference_arguments [at_mean_arrival clk]
set index [lsearch -exact $reference_arguments -reference_pin]
if {$index < 0} {
  fail "the SDC's scan_en budget has no reference pin"
}
set reference_pin [lindex $reference_arguments [expr {$index + 1}]]
set reference_name [get_full_name $reference_pin]
set reference_late [get_property $reference_pin arrival_max_rise]
set reference_early [get_property $reference_pin arrival_min_rise]

# scan_en counted from the ideal clk edge at the pin
set scan_en [get_ports scan_en]
unset_input_delay $scan_en
set_input_delay 0 -clock clk $scan_en

set period [get_property [get_clocks clk] period]
if {abs($period - 10000.0) > 0.5 && abs($period - 10.0) > 0.0005} {
  fail "clk period in mode shift is $period, not 10 ns"
}
# Times are printed in ps, as the SDC gives them
set period_ps 10000.0

proc worst_path {delay edge} {
  set arguments [list -path_delay $delay -${edge}_from [get_ports scan_en] \
                   -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set worst {}
  set count 0
  set part_worst {}
  set top_worst {}
  foreach path_end [find_timing_paths {*}$arguments] {
    set slack [get_property $path_end slack]
    if {abs($slack) > 1e6} {
      continue
    }
    incr count
    set end [get_full_name [get_property $path_end endpoint]]
    set in_part [string match g_part* $end]
    set row [list $slack $end]
    if {$in_part} {
      if {$part_worst eq "" || $slack < [lindex $part_worst 0]} {
        set part_worst $row
      }
    } else {
      if {$top_worst eq "" || $slack < [lindex $top_worst 0]} {
        set top_worst $row
      }
    }
  }
  if {!$count} {
    fail "no $delay path from the $edge edge of scan_en"
  }
  return [list $count $part_worst $top_worst]
}

puts ""
puts "scan_en timing at the pins: mode shift, $corner corner, clk period [format %.0f $period_ps] ps"
# The SDC lets scan_en change from 0 to 40 % of the shift period after the
# reference pin's clock arrival
set budget [expr {0.40 * $period_ps}]
puts [format "SDC budget reference %s: clock arrival %.1f ps early, %.1f ps late" \
        $reference_name $reference_early $reference_late]
puts [format "FIGURE window %.1f to %.1f ps after the clk edge at the pin, as sign-off times it (0 to %.0f ps after the reference)" \
        $reference_early [expr {$reference_late + $budget}] $budget]
puts ""
puts [format "  %-7s %-5s %9s %10s  %-10s %s" check edge endpoints "figure" "side" "worst endpoint"]
set results {}
foreach {check delay} {settle max hold min} {
  foreach edge {fall rise} {
    lassign [worst_path $delay $edge] count part_worst top_worst
    foreach {side row} [list partition $part_worst top $top_worst] {
      if {$row eq ""} {
        continue
      }
      lassign $row slack end
      if {$check eq "settle"} {
        set figure [expr {$period_ps - $slack}]
      } else {
        set figure [expr {-$slack}]
      }
      puts [format "  %-7s %-5s %9d %8.1f ps  %-10s %s" $check $edge $count $figure $side $end]
      lappend results [list $check $edge $side $figure $end]
    }
  }
}

# The worst of each kind
puts ""
foreach {check edge label} {settle fall "settled before the first capture pulse (falls)"
                            settle rise "settled before the next shift pulse (rises)"
                            hold   *    "held after the preceding clk edge"} {
  set worst {}
  foreach row $results {
    lassign $row c e side figure end
    if {$c ne $check || ![string match $edge $e]} {
      continue
    }
    if {$worst eq "" || $figure > [lindex $worst 0]} {
      set worst [list $figure $side $end]
    }
  }
  lassign $worst figure side end
  puts [format "FIGURE %-6s %-4s %8.1f ps  %s, set by %s (%s)" $check $edge $figure $label $side $end]
}
exit 0
