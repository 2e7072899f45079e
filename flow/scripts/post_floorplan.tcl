# ============================================================================
# post_floorplan.tcl  Scan flops and clock-gate check after the floorplan
# ============================================================================

source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(FLOW_SCRIPTS)/clock_gates.tcl
