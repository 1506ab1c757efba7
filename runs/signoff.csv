name,figure,value
atu,bench_hit_latency_cycles,7
atu,bench_hit_translations_per_cycle,4
atu,cell_area_um2,20596.7
atu,core_area_um2,50730.7
atu,die_area_um2,51038.9
atu,excepted_endpoints,38
atu,exceptions,8
atu,hold_slack_ns,0.004227
atu,max_delays_ns,10.833
atu,period_ns,0.833
atu,power_mw,214.836
atu,setup_slack_ns,0.034647
atu,synth_cells,109992
atu,timed_endpoints,111816
atu,wire_length_um,1.08832e+06
