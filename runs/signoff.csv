name,figure,value
dce,bench_latency_cycles,13
dce,bench_throughput_meps,450.05
dce,cell_area_um2,5417.33
dce,core_area_um2,25219.4
dce,die_area_um2,26650.4
dce,excepted_endpoints,0
dce,exceptions,4
dce,hold_slack_ns,0.017018
dce,latency_spread_cycles,0
dce,period_ns,1.111
dce,power_mw,47.0813
dce,setup_slack_ns,0.124914
dce,synth_cells,25589
dce,timed_endpoints,31592
dce,wire_length_um,284313
