name,figure,value
classifier,bench_decisions_per_us,320.64
classifier,bench_latency_cycles,12
classifier,bench_latency_spread_cycles,0
classifier,cell_area_um2,276750
classifier,core_area_um2,5.88839e+06
classifier,die_area_um2,5.99075e+06
classifier,excepted_endpoints,518
classifier,exceptions,12
classifier,hold_slack_ns,0.036136
classifier,max_delays_ns,73.425
classifier,period_ns,12.475
classifier,power_mw,134.002
classifier,setup_slack_ns,0.081902
classifier,synth_cells,11335
classifier,timed_endpoints,15516
classifier,wire_length_um,2.41478e+06
classifier_eco,bench_decisions_per_us,320.64
classifier_eco,bench_latency_cycles,12
classifier_eco,bench_latency_spread_cycles,0
classifier_eco,cell_area_um2,277621
classifier_eco,core_area_um2,5.88839e+06
classifier_eco,die_area_um2,5.99075e+06
classifier_eco,excepted_endpoints,518
classifier_eco,exceptions,12
classifier_eco,hold_slack_ns,0.036374
classifier_eco,max_delays_ns,73.425
classifier_eco,period_ns,12.475
classifier_eco,power_mw,134.013
classifier_eco,setup_slack_ns,0.071084
classifier_eco,synth_cells,11350
classifier_eco,timed_endpoints,15520
classifier_eco,wire_length_um,2.41918e+06
classifier_eco2,bench_decisions_per_us,320.64
classifier_eco2,bench_latency_cycles,12
classifier_eco2,bench_latency_spread_cycles,0
classifier_eco2,cell_area_um2,277611
classifier_eco2,core_area_um2,5.88839e+06
classifier_eco2,die_area_um2,5.99075e+06
classifier_eco2,excepted_endpoints,518
classifier_eco2,exceptions,12
classifier_eco2,hold_slack_ns,0.036369
classifier_eco2,max_delays_ns,73.425
classifier_eco2,period_ns,12.475
classifier_eco2,power_mw,134.005
classifier_eco2,setup_slack_ns,0.070855
classifier_eco2,synth_cells,11355
classifier_eco2,timed_endpoints,15520
classifier_eco2,wire_length_um,2.4191e+06
lane,bench_decisions_per_us,320.64
lane,bench_latency_cycles,12
lane,bench_latency_spread_cycles,0
lane,cell_area_um2,327888
lane,core_area_um2,578220
lane,die_area_um2,595967
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.040268
lane,period_ns,12.475
lane,power_mw,12.2526
lane,setup_slack_ns,0.052398
lane,synth_cells,21413
lane,timed_endpoints,19408
lane,wire_length_um,1.20344e+06
lane_r12,bench_decisions_per_us,320.64
lane_r12,bench_latency_cycles,12
lane_r12,bench_latency_spread_cycles,0
lane_r12,cell_area_um2,330324
lane_r12,core_area_um2,578220
lane_r12,die_area_um2,595967
lane_r12,excepted_endpoints,0
lane_r12,exceptions,2
lane_r12,hold_slack_ns,0.069782
lane_r12,period_ns,12.475
lane_r12,power_mw,12.1902
lane_r12,setup_slack_ns,0.169953
lane_r12,synth_cells,21413
lane_r12,timed_endpoints,19408
lane_r12,wire_length_um,1.211e+06
