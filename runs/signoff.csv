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
wgrad_top,cell_area_um2,3622.78
wgrad_top,core_area_um2,100926
wgrad_top,die_area_um2,104070
wgrad_top,excepted_endpoints,18
wgrad_top,exceptions,11
wgrad_top,hold_slack_ns,0.011629
wgrad_top,max_delays_ns,0.833
wgrad_top,period_ns,0.833
wgrad_top,power_mw,283.231
wgrad_top,setup_slack_ns,0.028084
wgrad_top,synth_cells,12681
wgrad_top,timed_endpoints,43021
wgrad_top,wire_length_um,490080
