name,figure,value
atu,bench_hit_latency_cycles,7
atu,bench_hit_translations_per_cycle,2
atu,cell_area_um2,14542.3
atu,core_area_um2,35155.3
atu,die_area_um2,35411.9
atu,excepted_endpoints,38
atu,exceptions,8
atu,hold_slack_ns,0.008484
atu,max_delays_ns,10.833
atu,period_ns,0.833
atu,power_mw,126.193
atu,setup_slack_ns,0.014171
atu,synth_cells,77129
atu,timed_endpoints,81264
atu,wire_length_um,757678
