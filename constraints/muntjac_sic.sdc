# ============================================================================
# muntjac_sic.sdc  Top-level timing constraints by mode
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
  error "muntjac_sic.sdc: unknown mode $sdc_mode"
}

# Views of the block leave the drivers out, because write_timing_model would
# add the clock driver's delay to every arc.
set with_drivers [expr {![info exists ::env(SDC_VIEWS)]}]

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}
set ring_period 10000
set tck_period  40000

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tap_tck  -period $tck_period  [get_ports tap_tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging memories have a typical view only, so they take 10 % each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

switch $sdc_mode {
  func -
  mbist {
    # Mission modes hold the reset bypass and test mode off
    set_case_analysis 0 [get_ports test_mode]
    # Mission modes hold scan shift and the clock-gate test enables off
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Shift runs in test mode. scan_en stays free and is timed as an input at
    # the shift clock, which covers its own edges as well as the shift paths.
    # The ring's scan flops take it on ring_clk, which runs in phase with clk
    # in shift and is timed with it. No TAP register takes scan_en.
    set_case_analysis 1 [get_ports test_mode]
    # A scan flop takes SI alone while SE is high (its function is SE ? SI :
    # D), and scan_en is high at every shift edge. The library's D checks
    # carry no SE condition, so they are cut below, and capture times the D
    # paths.
    set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
    # The crossing endpoints among them (the synchronizers' first stages and
    # the ring's configuration word) keep a bound instead, so that every
    # crossing stays bounded in every mode
    set crossing_flops {}
    set shift_flops {}
    foreach cell $scan_flops {
      set name [get_full_name $cell]
      if {[string match *_sync/stage1* $name] || [string match u_ring/cfg_data* $name]} {
        lappend crossing_flops $cell
      } else {
        lappend shift_flops $cell
      }
    }
    if {[llength $shift_flops]} {
      # D captures nothing while scan_en is high, and capture times these paths
      set_false_path -to [get_pins -of_objects $shift_flops -filter "name == D"]
    }
    if {[llength $crossing_flops]} {
      # The crossing endpoints keep the mission modes' bound of one core period
      set_max_delay 1000 -ignore_clock_latency -to [get_pins -of_objects $crossing_flops -filter "name == D"]
      # The crossing endpoints' D captures nothing in shift: no hold relation
      set_false_path -hold -to [get_pins -of_objects $crossing_flops -filter "name == D"]
    }
  }
  capture {
    # Capture runs in test mode
    set_case_analysis 1 [get_ports test_mode]
    # Capture times the functional paths
    set_case_analysis 0 [get_ports scan_en]
  }
}

# ============================================================================
# Interfaces
# ============================================================================

if {$with_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# clk: samples, coefficients, output and scan
# ----------------------------------------------------------------------------

# Samples 400 ps, coefficients 450 ps and output 500 ps outside the block.
# In shift the core clock is slow, and these ports take the common 40 %.
set core [at_mean_arrival clk]
set common [expr {0.40 * $clk_period}]
if {$sdc_mode eq "shift"} {
  set sample_delay      $common
  set coefficient_delay $common
  set output_delay      $common
} else {
  set sample_delay      400
  set coefficient_delay 450
  set output_delay      500
}

set sample_inputs      [get_ports {smp_valid smp_data[*] smp_last smp_slot}]
set coefficient_inputs [get_ports {coef_valid coef_data[*] coef_addr[*] coef_last}]
set output_outputs     [get_ports {out_valid out_data[*] out_last}]
set test_inputs        [get_ports {test_mode scan_en scan_in[*]}]

set_input_delay  {*}$core -max $sample_delay      $sample_inputs
set_input_delay  {*}$core -min 0                  $sample_inputs
set_output_delay {*}$core -max $sample_delay      [get_ports smp_ready]
set_output_delay {*}$core -min 0                  [get_ports smp_ready]

set_input_delay  {*}$core -max $coefficient_delay $coefficient_inputs
set_input_delay  {*}$core -min 0                  $coefficient_inputs
set_output_delay {*}$core -max $coefficient_delay [get_ports coef_ready]
set_output_delay {*}$core -min 0                  [get_ports coef_ready]

set_input_delay  {*}$core -max $output_delay      [get_ports out_ready]
set_input_delay  {*}$core -min 0                  [get_ports out_ready]
set_output_delay {*}$core -max $output_delay      $output_outputs
set_output_delay {*}$core -min 0                  $output_outputs

set_input_delay  {*}$core -max $common $test_inputs
set_input_delay  {*}$core -min 0       $test_inputs
set_output_delay {*}$core -max $common [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0       [get_ports {scan_out[*]}]

# In merged mode the flow times scan_en and test_mode at the core clock.
# They change between shift cycles of 10 ns, so they get ten core cycles
# there, as scan_en has in shift, and the scan enable tree is not built for
# 1 GHz.
if {$sdc_mode eq "merged"} {
  # scan_en and test_mode settle over a shift cycle
  set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
  # Hold of scan_en and test_mode stays at the launching edge
  set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}]
  # scan_en and test_mode reach the ring and TAP flops within a shift cycle
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}] \
    -to [get_clocks {ring_clk tap_tck}]
}

# ----------------------------------------------------------------------------
# ring_clk: register ring, 4 ns outside
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]
set_input_delay  {*}$ring -max 4000 [get_ports {ring_din ring_shift ring_update}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_din ring_shift ring_update}]
set_output_delay {*}$ring -max 4000 [get_ports ring_dout]
set_output_delay {*}$ring -min 0    [get_ports ring_dout]

# ----------------------------------------------------------------------------
# tap_tck: TAP, 16 ns outside
# ----------------------------------------------------------------------------

# tap_tdo is launched on the falling edge and taken on the next rising edge
set tap [at_mean_arrival tap_tck]
set_input_delay  {*}$tap -max 16000 [get_ports {tap_tms tap_tdi}]
set_input_delay  {*}$tap -min 0     [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap -max 16000 [get_ports tap_tdo]
set_output_delay {*}$tap -min 0     [get_ports tap_tdo]

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================

# The resets are asynchronous to every clock. Their input delay is zero on
# the clock itself, with no reference pin, so that each bound below counts
# from the pin. A reference pin would start the bound at the registers' mean
# clock arrival and leave that part of the reset path unchecked.
set_input_delay -clock clk      0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_input_delay -clock tap_tck  0 [get_ports tap_trst_n]

# rst_n is sampled by its two-stage synchronizer, and in test mode drives
# the synchronous resets directly from the tester
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is sampled by the ring's two-stage synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no hold relation to ring_clk
set_false_path -hold -from [get_ports ring_rst_n]
# tap_trst_n clears the TAP flops asynchronously, IEEE 1149.1
set_max_delay 1000 -ignore_clock_latency -from [get_ports tap_trst_n]
# tap_trst_n has no removal relation to tap_tck
set_false_path -hold -from [get_ports tap_trst_n]

# The three clocks are asynchronous. Every crossing goes through a
# two-stage synchronizer or a request and acknowledge with held data, and
# each is bounded to one core period. In shift, clk and ring_clk run in
# phase and are timed together. No path joins the ring and the TAP.
if {$sdc_mode ne "shift"} {
  # Ring configuration and status handshake, ring side to core
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  # Ring configuration and status handshake, no hold relation
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  # Ring configuration and status handshake, core side to ring
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  # Ring configuration and status handshake, no hold relation
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}
# MBIST start from the TAP into the core synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
# MBIST start, no hold relation
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
# MBIST status and fail data, held while DONE is set, read by the TAP
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
# MBIST status and fail data, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
