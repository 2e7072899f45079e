# ============================================================================
# muntjac_sic.mbist.toml  Top power with the MBIST run as workload
# ============================================================================

# Same block and files as muntjac_sic.toml. Only the power check is run from
# here, to compare the all-memory MBIST run with the sustained workload
# (specification 9.3).
include = ["signoff/muntjac_sic.toml"]
name    = "muntjac_sic_mbist"

[power]
workload = "test=mbist"
