name,figure,value
atu,bench_hit_latency_cycles,7
atu,bench_hit_translations_per_cycle,4
atu,cell_area_um2,20619.4
atu,core_area_um2,50730.7
atu,die_area_um2,51038.9
atu,excepted_endpoints,38
atu,exceptions,8
atu,hold_slack_ns,0.007653
atu,max_delays_ns,10.833
atu,period_ns,0.833
atu,power_mw,214.821
atu,setup_slack_ns,0.020819
atu,synth_cells,112096
atu,timed_endpoints,111884
atu,wire_length_um,1.10972e+06
atu_eco,bench_hit_latency_cycles,7
atu_eco,bench_hit_translations_per_cycle,4
atu_eco,cell_area_um2,20596.7
atu_eco,core_area_um2,50730.7
atu_eco,die_area_um2,51038.9
atu_eco,excepted_endpoints,38
atu_eco,exceptions,8
atu_eco,hold_slack_ns,0.004175
atu_eco,max_delays_ns,10.833
atu_eco,period_ns,0.833
atu_eco,power_mw,214.838
atu_eco,setup_slack_ns,0.037634
atu_eco,synth_cells,112023
atu_eco,timed_endpoints,111820
atu_eco,wire_length_um,1.09089e+06
