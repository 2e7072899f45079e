name,figure,value
muntjac_sic,bench_lanes,1
muntjac_sic,bench_latency_cycles,2571
muntjac_sic,bench_mbist_cycles,18450
muntjac_sic,bench_symbol_cycles,2880
muntjac_sic,cell_area_um2,5028.09
muntjac_sic,core_area_um2,154491
muntjac_sic,die_area_um2,156370
muntjac_sic,die_aspect_ratio,1.6
muntjac_sic,excepted_endpoints,13180
muntjac_sic,exceptions,22
muntjac_sic,hold_slack_ns,0.001491
muntjac_sic,latency_excess_cycles,-329
muntjac_sic,max_delays_ns,1
muntjac_sic,period_ns,1
muntjac_sic,power_mw,246.5
muntjac_sic,setup_slack_ns,0.021746
muntjac_sic,symbol_period_excess_cycles,0
muntjac_sic,synth_cells,19955
muntjac_sic,timed_endpoints,66383
muntjac_sic,wire_length_um,371216
sic_part,bench_lanes,1
sic_part,bench_latency_cycles,2571
sic_part,bench_mbist_cycles,18450
sic_part,bench_symbol_cycles,2880
sic_part,cell_area_um2,8195.55
sic_part,core_area_um2,27541.5
sic_part,die_area_um2,28352.6
sic_part,excepted_endpoints,0
sic_part,exceptions,5
sic_part,hold_slack_ns,0.002271
sic_part,period_ns,1
sic_part,power_mw,56.824
sic_part,setup_slack_ns,0.013186
sic_part,synth_cells,51792
sic_part,timed_endpoints,76863
sic_part,wire_length_um,249931
