# ============================================================================
# report_place.tcl  Placed timing per mode and a layout picture
# ============================================================================

# Run by ORFS's run target with ODB_FILE and SDC_MODE set. Timing uses
# placement parasitics at both corners, with the clock ideal.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Setup binds at the slow corner and hold at the fast one
set report $::env(REPORTS_DIR)/place_$::env(SDC_MODE).rpt
puts [format "place timing %-8s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" $::env(SDC_MODE) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

if {[info exists ::env(PICTURE)]} {
  save_image -width 480 $::env(PICTURE)
}
