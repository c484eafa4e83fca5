name,figure,value
wgrad_tile,bench_array_idle_cycles,0
wgrad_tile,bench_macs_per_cycle,64
wgrad_tile,bench_segment_latency_cycles,22
wgrad_tile,cell_area_um2,3892.47
wgrad_tile,core_area_um2,5058.11
wgrad_tile,die_area_um2,5474.98
wgrad_tile,excepted_endpoints,0
wgrad_tile,exceptions,2
wgrad_tile,hold_slack_ns,0.009865
wgrad_tile,period_ns,0.833
wgrad_tile,power_mw,17.5465
wgrad_tile,setup_slack_ns,0.111289
wgrad_tile,synth_cells,18919
wgrad_tile,timed_endpoints,23820
wgrad_tile,wire_length_um,128779
wgrad_top,bench_array_idle_cycles,0
wgrad_top,bench_macs_per_cycle,64
wgrad_top,bench_segment_latency_cycles,22
wgrad_top,cell_area_um2,3557.9
wgrad_top,core_area_um2,100926
wgrad_top,die_area_um2,104070
wgrad_top,excepted_endpoints,8
wgrad_top,exceptions,8
wgrad_top,hold_slack_ns,0.012577
wgrad_top,max_delays_ns,0.833
wgrad_top,period_ns,0.833
wgrad_top,power_mw,277.485
wgrad_top,setup_slack_ns,0.034912
wgrad_top,synth_cells,12467
wgrad_top,timed_endpoints,26042
wgrad_top,wire_length_um,486619
