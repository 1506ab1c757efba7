name,figure,value
atu,bench_hit_latency_cycles,7
atu,bench_hit_translations_per_cycle,2
atu,cell_area_um2,15503.9
atu,core_area_um2,35411.9
atu,die_area_um2,35411.9
atu,excepted_endpoints,38
atu,exceptions,8
atu,hold_slack_ns,0.00719
atu,max_delays_ns,10.833
atu,period_ns,0.833
atu,power_mw,149.416
atu,setup_slack_ns,0.006787
atu,synth_cells,90773
atu,timed_endpoints,80662
atu,wire_length_um,777899
