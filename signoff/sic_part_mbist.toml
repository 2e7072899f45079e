# ============================================================================
# sic_part_mbist.toml  Partition power with the MBIST run as workload
# ============================================================================

# Same block, files and locked limits as sic_part.toml. The top counts each
# partition at the power of the partition's own workload run, so the
# partition's share of an MBIST run is measured here (scripts/mbist_power.sh,
# specification 9.3). Should the MBIST run ever draw more, the IR check of
# this configuration judges the partition at that activity.
include = ["signoff/sic_part.toml"]
name    = "sic_part_mbist"

[power]
workload = "test=mbist"
