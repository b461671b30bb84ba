name,figure,value
mlse,bench_cycles,5158
mlse,bench_steady_end_ns,1369.9
mlse,bench_steady_start_ns,801
mlse,bench_symbols_per_cycle_per_unit,0.75
mlse,cell_area_um2,10554
mlse,core_area_um2,26685.3
mlse,die_area_um2,28441.9
mlse,excepted_endpoints,48
mlse,exceptions,22
mlse,hold_slack_ns,0.013085
mlse,max_delays_ns,1.111
mlse,period_ns,1.111
mlse,power_mw,55.1758
mlse,setup_slack_ns,0.028979
mlse,synth_cells,65035
mlse,timed_endpoints,47202
mlse,wire_length_um,430465
