# ============================================================================
# grt_pre_top.tcl  Top global routing: repair allowance and legalizer reach
# ============================================================================

source $::env(FLOW_SCRIPTS)/repair_limit.tcl
source $::env(FLOW_SCRIPTS)/dpl_reach.tcl

# On M2 and M3 global routing keeps the platform's adjustment (0.25). Adjustments of
# 0.60 on M2 and 0.45 on M3, meant to leave M2 and M3 to pin access, cut M2
# to 35 % of its tracks; with every top cell in the strips, global routing
# then ended with an overflow of 195 on the views of the placed partition,
# and on those of the routed partition it dropped the clock nets'
# non-default rules one by one without converging.

# With the stock 0.25 everywhere, global routing of the top ended with an
# overflow of 6 in one gcell at the north-west corner, where the sample
# inputs meet the north strip (capacity 27, usage 28, vertical), and stopped
# (GRT-0116). M4 to M7 carry 0.2 to 18 % of their tracks there, so they keep
# more of them: 0.15 above M3.
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
