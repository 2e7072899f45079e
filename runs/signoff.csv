name,figure,value
sic_part,bench_lanes,1
sic_part,bench_latency_cycles,2571
sic_part,bench_mbist_cycles,18450
sic_part,bench_symbol_cycles,2880
sic_part,cell_area_um2,8472.16
sic_part,core_area_um2,27541.5
sic_part,die_area_um2,28352.6
sic_part,excepted_endpoints,0
sic_part,exceptions,5
sic_part,hold_slack_ns,-9.6e-05
sic_part,period_ns,1
sic_part,power_mw,56.6355
sic_part,setup_slack_ns,0.088692
sic_part,synth_cells,53345
sic_part,timed_endpoints,78814
sic_part,wire_length_um,263611
