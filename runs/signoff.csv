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
dce_1g,bench_latency_cycles,13
dce_1g,bench_throughput_meps,500
dce_1g,cell_area_um2,5471.67
dce_1g,core_area_um2,25219.4
dce_1g,die_area_um2,26650.4
dce_1g,excepted_endpoints,0
dce_1g,exceptions,4
dce_1g,hold_slack_ns,0.016034
dce_1g,latency_spread_cycles,0
dce_1g,period_ns,1
dce_1g,power_mw,52.2977
dce_1g,setup_slack_ns,0.040697
dce_1g,synth_cells,26124
dce_1g,timed_endpoints,31740
dce_1g,wire_length_um,291720
dce_compact,bench_latency_cycles,13
dce_compact,bench_throughput_meps,450.05
dce_compact,cell_area_um2,5620.42
dce_compact,core_area_um2,19320.2
dce_compact,die_area_um2,20575.3
dce_compact,die_aspect,1.6
dce_compact,excepted_endpoints,0
dce_compact,exceptions,5
dce_compact,hold_slack_ns,0.01918
dce_compact,latency_spread_cycles,0
dce_compact,period_ns,1.111
dce_compact,power_mw,35.4073
dce_compact,setup_slack_ns,0.087564
dce_compact,synth_cells,28267
dce_compact,timed_endpoints,31608
dce_compact,wire_length_um,292717
dce_compact_eco,bench_latency_cycles,13
dce_compact_eco,bench_throughput_meps,450.05
dce_compact_eco,cell_area_um2,5620.42
dce_compact_eco,core_area_um2,19320.2
dce_compact_eco,die_area_um2,20575.3
dce_compact_eco,die_aspect,1.6
dce_compact_eco,excepted_endpoints,0
dce_compact_eco,exceptions,5
dce_compact_eco,hold_slack_ns,0.01918
dce_compact_eco,latency_spread_cycles,0
dce_compact_eco,period_ns,1.111
dce_compact_eco,power_mw,35.4093
dce_compact_eco,setup_slack_ns,0.087564
dce_compact_eco,synth_cells,28478
dce_compact_eco,timed_endpoints,31608
dce_compact_eco,wire_length_um,292824
dce_compact_power,bench_latency_cycles,13
dce_compact_power,bench_throughput_meps,450.05
dce_compact_power,cell_area_um2,5692.12
dce_compact_power,core_area_um2,19320.2
dce_compact_power,die_area_um2,20575.3
dce_compact_power,die_aspect,1.6
dce_compact_power,excepted_endpoints,0
dce_compact_power,exceptions,5
dce_compact_power,hold_slack_ns,0.016717
dce_compact_power,latency_spread_cycles,0
dce_compact_power,period_ns,1.111
dce_compact_power,power_mw,33.4539
dce_compact_power,setup_slack_ns,0.142084
dce_compact_power,synth_cells,29488
dce_compact_power,timed_endpoints,31764
dce_compact_power,wire_length_um,306000
dce_eco,bench_latency_cycles,13
dce_eco,bench_throughput_meps,450.05
dce_eco,cell_area_um2,5417.42
dce_eco,core_area_um2,25219.4
dce_eco,die_area_um2,26650.4
dce_eco,excepted_endpoints,0
dce_eco,exceptions,4
dce_eco,hold_slack_ns,0.017018
dce_eco,latency_spread_cycles,0
dce_eco,period_ns,1.111
dce_eco,power_mw,47.0816
dce_eco,setup_slack_ns,0.124914
dce_eco,synth_cells,26262
dce_eco,timed_endpoints,31592
dce_eco,wire_length_um,284351
dce_lp,bench_latency_cycles,13
dce_lp,bench_throughput_meps,450.05
dce_lp,cell_area_um2,5490.9
dce_lp,core_area_um2,25219.4
dce_lp,die_area_um2,26650.4
dce_lp,excepted_endpoints,0
dce_lp,exceptions,5
dce_lp,hold_slack_ns,0.01736
dce_lp,latency_spread_cycles,0
dce_lp,period_ns,1.111
dce_lp,power_mw,35.2456
dce_lp,setup_slack_ns,0.12397
dce_lp,synth_cells,28181
dce_lp,timed_endpoints,31611
dce_lp,wire_length_um,293831
