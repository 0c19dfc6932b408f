name,figure,value
associator,bench_idle_latency_cycles,27
associator,bench_track_latency_cycles,24
associator,bench_window_cycles,2
associator,cell_area_um2,416697
associator,core_area_um2,1.16265e+07
associator,die_area_um2,1.17786e+07
associator,excepted_endpoints,3504
associator,exceptions,12
associator,hold_slack_ns,0.013155
associator,max_delays_ns,62.5
associator,period_ns,12.5
associator,power_mw,141.109
associator,setup_slack_ns,0.147479
associator,synth_cells,28527
associator,timed_endpoints,26507
associator,wire_length_um,3.46101e+06
associator_eco,bench_idle_latency_cycles,27
associator_eco,bench_track_latency_cycles,24
associator_eco,bench_window_cycles,2
associator_eco,cell_area_um2,416731
associator_eco,core_area_um2,1.16265e+07
associator_eco,die_area_um2,1.17786e+07
associator_eco,excepted_endpoints,3504
associator_eco,exceptions,12
associator_eco,hold_slack_ns,0.016224
associator_eco,max_delays_ns,62.5
associator_eco,period_ns,12.5
associator_eco,power_mw,139.998
associator_eco,setup_slack_ns,0.195834
associator_eco,synth_cells,28527
associator_eco,timed_endpoints,26507
associator_eco,wire_length_um,3.46101e+06
pair_engine,bench_idle_latency_cycles,27
pair_engine,bench_track_latency_cycles,24
pair_engine,bench_window_cycles,2
pair_engine,cell_area_um2,198070
pair_engine,core_area_um2,311399
pair_engine,die_area_um2,322710
pair_engine,excepted_endpoints,0
pair_engine,exceptions,2
pair_engine,hold_slack_ns,0.045777
pair_engine,period_ns,12.5
pair_engine,power_mw,5.75687
pair_engine,setup_slack_ns,0.613953
pair_engine,synth_cells,21517
pair_engine,timed_endpoints,12146
pair_engine,wire_length_um,969934
pair_engine_eco,bench_idle_latency_cycles,27
pair_engine_eco,bench_track_latency_cycles,24
pair_engine_eco,bench_window_cycles,2
pair_engine_eco,cell_area_um2,201934
pair_engine_eco,core_area_um2,311399
pair_engine_eco,die_area_um2,322710
pair_engine_eco,excepted_endpoints,0
pair_engine_eco,exceptions,2
pair_engine_eco,hold_slack_ns,0.042899
pair_engine_eco,period_ns,12.5
pair_engine_eco,power_mw,5.47898
pair_engine_eco,setup_slack_ns,0.538181
pair_engine_eco,synth_cells,22246
pair_engine_eco,timed_endpoints,12194
pair_engine_eco,wire_length_um,1.02139e+06
