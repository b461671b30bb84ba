name,figure,value
mlse,bench_cycles,5158
mlse,bench_latency_first_max_cycles,981
mlse,bench_latency_max_cycles,996
mlse,bench_steady_end_ns,1369.9
mlse,bench_steady_start_ns,801
mlse,bench_symbols_per_cycle_per_unit,0.75
mlse,cell_area_um2,9877.37
mlse,core_area_um2,26685.3
mlse,die_area_um2,28441.9
mlse,excepted_endpoints,48
mlse,exceptions,22
mlse,hold_slack_ns,0.015517
mlse,max_delays_ns,1.111
mlse,period_ns,1.111
mlse,power_mw,51.9793
mlse,setup_slack_ns,0.041671
mlse,synth_cells,56551
mlse,timed_endpoints,48333
mlse,wire_length_um,365526
mlse_1g,bench_cycles,5186
mlse_1g,bench_latency_first_max_cycles,981
mlse_1g,bench_latency_max_cycles,996
mlse_1g,bench_steady_end_ns,1257
mlse_1g,bench_steady_start_ns,745
mlse_1g,bench_symbols_per_cycle_per_unit,0.75
mlse_1g,cell_area_um2,10100.1
mlse_1g,core_area_um2,26685.3
mlse_1g,die_area_um2,28441.9
mlse_1g,excepted_endpoints,48
mlse_1g,exceptions,22
mlse_1g,hold_slack_ns,0.012066
mlse_1g,max_delays_ns,1
mlse_1g,period_ns,1
mlse_1g,power_mw,47.3186
mlse_1g,setup_slack_ns,0.033377
mlse_1g,synth_cells,60001
mlse_1g,timed_endpoints,48231
mlse_1g,wire_length_um,415183
mlse_1g_tall,bench_cycles,5186
mlse_1g_tall,bench_latency_first_max_cycles,981
mlse_1g_tall,bench_latency_max_cycles,996
mlse_1g_tall,bench_steady_end_ns,1257
mlse_1g_tall,bench_steady_start_ns,745
mlse_1g_tall,bench_symbols_per_cycle_per_unit,0.75
mlse_1g_tall,cell_area_um2,10117.5
mlse_1g_tall,core_area_um2,26973.4
mlse_1g_tall,die_area_um2,28441.9
mlse_1g_tall,excepted_endpoints,48
mlse_1g_tall,exceptions,22
mlse_1g_tall,hold_slack_ns,0.011032
mlse_1g_tall,max_delays_ns,1
mlse_1g_tall,period_ns,1
mlse_1g_tall,power_mw,47.3309
mlse_1g_tall,setup_slack_ns,0.031935
mlse_1g_tall,synth_cells,60001
mlse_1g_tall,timed_endpoints,48231
mlse_1g_tall,wire_length_um,406453
mlse_eco1,bench_cycles,5158
mlse_eco1,bench_latency_first_max_cycles,981
mlse_eco1,bench_latency_max_cycles,996
mlse_eco1,bench_steady_end_ns,1369.9
mlse_eco1,bench_steady_start_ns,801
mlse_eco1,bench_symbols_per_cycle_per_unit,0.75
mlse_eco1,cell_area_um2,10595.8
mlse_eco1,core_area_um2,26685.3
mlse_eco1,die_area_um2,28441.9
mlse_eco1,excepted_endpoints,48
mlse_eco1,exceptions,22
mlse_eco1,hold_slack_ns,0.015838
mlse_eco1,max_delays_ns,1.111
mlse_eco1,period_ns,1.111
mlse_eco1,power_mw,55.1909
mlse_eco1,setup_slack_ns,0.052601
mlse_eco1,synth_cells,64491
mlse_eco1,timed_endpoints,47293
mlse_eco1,wire_length_um,437720
mlse_eco2,bench_cycles,5158
mlse_eco2,bench_latency_first_max_cycles,981
mlse_eco2,bench_latency_max_cycles,996
mlse_eco2,bench_steady_end_ns,1369.9
mlse_eco2,bench_steady_start_ns,801
mlse_eco2,bench_symbols_per_cycle_per_unit,0.75
mlse_eco2,cell_area_um2,9877.37
mlse_eco2,core_area_um2,26685.3
mlse_eco2,die_area_um2,28441.9
mlse_eco2,excepted_endpoints,48
mlse_eco2,exceptions,22
mlse_eco2,hold_slack_ns,0.015517
mlse_eco2,max_delays_ns,1.111
mlse_eco2,period_ns,1.111
mlse_eco2,power_mw,51.98
mlse_eco2,setup_slack_ns,0.041671
mlse_eco2,synth_cells,57030
mlse_eco2,timed_endpoints,48337
mlse_eco2,wire_length_um,365699
