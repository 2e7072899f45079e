# ============================================================================
# grt_post_top.tcl  Top repair of slew and setup on global-route parasitics
# ============================================================================

# The top skips the flow's repair after global routing (SKIP_INCREMENTAL_REPAIR),
# whose hold repair ran for over 30 minutes in the south strip without
# converging (top-route-1). Without any repair there, the routed top broke
# the slew limit at 125 pins (worst 1,078 ps) and setup by 235.5 ps at the
# slow corner (top-route-3, sign-off). This hook repairs slew, capacitance
# and setup on the global-route parasitics, and leaves hold as the tree's
# repair left it.

proc grt_post_report {stage} {
  puts "grt_post_top: $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

estimate_parasitics -global_routing
grt_post_report "before repair"

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
grt_post_report "after repair_design"

repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
grt_post_report "after setup repair"
