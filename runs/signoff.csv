name,figure,value
lane,bench_decisions_per_us,320.64
lane,bench_latency_cycles,12
lane,bench_latency_spread_cycles,0
lane,cell_area_um2,312395
lane,core_area_um2,578220
lane,die_area_um2,595967
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.041319
lane,period_ns,12.475
lane,power_mw,12.0654
lane,setup_slack_ns,-0.293096
lane,synth_cells,21413
lane,timed_endpoints,19408
lane,wire_length_um,1.28301e+06
