# ============================================================================
# repair_limit.tcl  Larger buffer allowance for timing repair
# ============================================================================

# The top's registers sit on long clock wires in the strips, and hold repair
# needs more buffers than the resizer's default share of the instances
# (RSZ-0060 stopped it at 20 %).
if {[info commands ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::orfs_repair_timing_helper -max_buffer_percent $::env(REPAIR_MAX_BUFFER_PERCENT) {*}$args
  }
}
