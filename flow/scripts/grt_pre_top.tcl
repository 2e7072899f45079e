# ============================================================================
# grt_pre_top.tcl  Top global routing: layer use and repair allowance
# ============================================================================

source $::env(FLOW_SCRIPTS)/repair_limit.tcl
source $::env(FLOW_SCRIPTS)/dpl_reach.tcl

# Detailed routing of top-route-2 and top-route-3 took 3 h 32 min and
# 3 h 44 min at 8 threads. After its first pass the violations lay on M2 and
# M3 (end-of-line keep-outs, shorts and spacing) in the south strip and the
# channels, where the cells and the partition pins meet, while global routing
# used 10.4 % of M2 to M7. Global routing here leaves more of M2 and M3 to
# pin access and takes the longer wires higher. The placer keeps the stock
# adjustment, since this hook runs after placement.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25
