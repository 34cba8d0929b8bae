name,figure,value
fold_engine,bench_cycles_per_unit,259.9
fold_engine,bench_victim_cycles,8
fold_engine,cell_area_um2,289782
fold_engine,core_area_um2,4.48731e+06
fold_engine,die_area_um2,4.57921e+06
fold_engine,die_aspect_ratio,1.49238
fold_engine,excepted_endpoints,1472
fold_engine,exceptions,12
fold_engine,hold_slack_ns,0.120586
fold_engine,max_delays_ns,63.333
fold_engine,period_ns,13.333
fold_engine,power_mw,88.925
fold_engine,setup_slack_ns,0.546923
fold_engine,synth_cells,13183
fold_engine,timed_endpoints,35129
fold_engine,wire_length_um,3.04657e+06
fold_engine_b0,bench_cycles_per_unit,259.9
fold_engine_b0,bench_victim_cycles,8
fold_engine_b0,cell_area_um2,289782
fold_engine_b0,core_area_um2,4.48731e+06
fold_engine_b0,die_area_um2,4.57921e+06
fold_engine_b0,die_aspect_ratio,1.49238
fold_engine_b0,excepted_endpoints,1474
fold_engine_b0,exceptions,12
fold_engine_b0,hold_slack_ns,0.120586
fold_engine_b0,max_delays_ns,63.333
fold_engine_b0,period_ns,13.333
fold_engine_b0,power_mw,88.9328
fold_engine_b0,setup_slack_ns,0.545675
fold_engine_b0,synth_cells,13209
fold_engine_b0,timed_endpoints,35134
fold_engine_b0,wire_length_um,3.0546e+06
fold_engine_c0,bench_cycles_per_unit,259.9
fold_engine_c0,bench_victim_cycles,8
fold_engine_c0,cell_area_um2,297196
fold_engine_c0,core_area_um2,4.48731e+06
fold_engine_c0,die_area_um2,4.57921e+06
fold_engine_c0,die_aspect_ratio,1.49238
fold_engine_c0,excepted_endpoints,1562
fold_engine_c0,exceptions,12
fold_engine_c0,hold_slack_ns,0.127791
fold_engine_c0,max_delays_ns,63.333
fold_engine_c0,period_ns,13.333
fold_engine_c0,power_mw,74.007
fold_engine_c0,setup_slack_ns,0.409241
fold_engine_c0,synth_cells,14123
fold_engine_c0,timed_endpoints,34956
fold_engine_c0,wire_length_um,3.00135e+06
