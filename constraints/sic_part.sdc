# ============================================================================
# sic_part.sdc  Partition timing constraints by mode
# ============================================================================

# Modes func, shift, capture and mbist are the sign-off modes. The flow runs
# in mode merged, which is func with test_mode and scan_en left free, so that
# placement and repair also see the scan shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift capture mbist merged}} {
  error "sic_part.sdc: unknown mode $sdc_mode"
}

# Views of the block leave the drivers out, because write_timing_model would
# add the clock driver's delay to every arc.
set with_drivers [expr {![info exists ::env(SDC_VIEWS)]}]

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock clk
# ============================================================================

if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they take 10 % each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

switch $sdc_mode {
  func -
  mbist {
    # Mission modes hold test mode off
    set_case_analysis 0 [get_ports test_mode]
    # Mission modes hold scan shift and the clock-gate test enables off
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Shift runs in test mode. scan_en stays free and is timed as an input
    # at the shift clock, which covers both its own edge and the shift path.
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    # Capture runs in test mode
    set_case_analysis 1 [get_ports test_mode]
    # Capture times the functional paths
    set_case_analysis 0 [get_ports scan_en]
  }
}

# ============================================================================
# Interfaces of clk
# ============================================================================

# Every port is registered at the partition edge. Each side of a
# partition-to-top path gets half the period, less the uncertainty, because
# the top side runs from a strip register next to the partition edge while
# the partition side may cross the partition height from pin to register.
set port_share 0.50

set data_inputs  [all_inputs -no_clocks]
set data_outputs [all_outputs]

if {$with_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max [expr {$port_share * $clk_period}] $data_inputs
set_input_delay  {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {$port_share * $clk_period}] $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# The flow times scan_en and test_mode in merged mode only. They change
# between shift cycles of 10 ns, so they get ten core cycles there, as in
# shift, and the scan enable tree is not built for 1 GHz.
if {$sdc_mode eq "merged"} {
  # scan_en and test_mode settle over a shift cycle
  set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
  # Hold of scan_en and test_mode stays at the launching edge
  set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}]
}
