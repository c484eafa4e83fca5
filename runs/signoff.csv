name,figure,value
wgrad_tile,bench_macs_per_cycle,8
wgrad_tile,cell_area_um2,4093.48
wgrad_tile,core_area_um2,5058.11
wgrad_tile,die_area_um2,5474.98
wgrad_tile,excepted_endpoints,0
wgrad_tile,exceptions,1
wgrad_tile,hold_slack_ns,0.0147
wgrad_tile,period_ns,0.833
wgrad_tile,power_mw,18.2311
wgrad_tile,setup_slack_ns,0.109379
wgrad_tile,synth_cells,18774
wgrad_tile,timed_endpoints,29541
wgrad_tile,wire_length_um,134660
wgrad_top,bench_array_idle_cycles,0
wgrad_top,bench_macs_per_cycle,64
wgrad_top,bench_segment_latency_cycles,22
wgrad_top,cell_area_um2,3589.26
wgrad_top,core_area_um2,100926
wgrad_top,die_area_um2,104070
wgrad_top,excepted_endpoints,12
wgrad_top,exceptions,11
wgrad_top,hold_slack_ns,0.011491
wgrad_top,max_delays_ns,0.833
wgrad_top,period_ns,0.833
wgrad_top,power_mw,283.029
wgrad_top,setup_slack_ns,0.032912
wgrad_top,synth_cells,12447
wgrad_top,timed_endpoints,42727
wgrad_top,wire_length_um,490377
wgrad_top_eco,bench_array_idle_cycles,0
wgrad_top_eco,bench_macs_per_cycle,64
wgrad_top_eco,bench_segment_latency_cycles,22
wgrad_top_eco,cell_area_um2,3633.63
wgrad_top_eco,core_area_um2,100926
wgrad_top_eco,die_area_um2,104070
wgrad_top_eco,excepted_endpoints,12
wgrad_top_eco,exceptions,11
wgrad_top_eco,hold_slack_ns,0.009806
wgrad_top_eco,max_delays_ns,0.833
wgrad_top_eco,period_ns,0.833
wgrad_top_eco,power_mw,283.115
wgrad_top_eco,setup_slack_ns,0.033538
wgrad_top_eco,synth_cells,12647
wgrad_top_eco,timed_endpoints,43014
wgrad_top_eco,wire_length_um,495874
