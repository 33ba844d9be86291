name,figure,value
imd_engine,bench_busy_pairs,80
imd_engine,bench_busy_reads,95150
imd_engine,bench_idle_end_ns,493265
imd_engine,bench_idle_start_ns,453761
imd_engine,bench_load_end_ns,436599
imd_engine,bench_load_start_ns,91927
imd_engine,bench_pair_cycles,3490
imd_engine,cell_area_um2,2.85911e+06
imd_engine,core_area_um2,8.70384e+06
imd_engine,die_area_um2,9.47562e+06
imd_engine,excepted_endpoints,5038
imd_engine,exceptions,9
imd_engine,hold_slack_ns,0.120052
imd_engine,max_delays_ns,12.345
imd_engine,period_ns,12.345
imd_engine,power_mw,313.965
imd_engine,setup_slack_ns,0.186146
imd_engine,synth_cells,219443
imd_engine,timed_endpoints,186162
imd_engine,wire_length_um,1.55683e+07
imd_engine_eco,bench_busy_pairs,80
imd_engine_eco,bench_busy_reads,95150
imd_engine_eco,bench_idle_end_ns,493265
imd_engine_eco,bench_idle_start_ns,453761
imd_engine_eco,bench_load_end_ns,436599
imd_engine_eco,bench_load_start_ns,91927
imd_engine_eco,bench_pair_cycles,3490
imd_engine_eco,cell_area_um2,2.88767e+06
imd_engine_eco,core_area_um2,8.70384e+06
imd_engine_eco,die_area_um2,9.47562e+06
imd_engine_eco,excepted_endpoints,5016
imd_engine_eco,exceptions,9
imd_engine_eco,hold_slack_ns,0.008021
imd_engine_eco,max_delays_ns,12.345
imd_engine_eco,period_ns,12.345
imd_engine_eco,power_mw,317.495
imd_engine_eco,setup_slack_ns,-0.436794
imd_engine_eco,synth_cells,218130
imd_engine_eco,timed_endpoints,187412
imd_engine_eco,wire_length_um,1.61737e+07
