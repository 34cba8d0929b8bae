name,figure,value
fold_engine,bench_cycles_per_unit,259.9
fold_engine,bench_victim_cycles,8
fold_engine,cell_area_um2,292937
fold_engine,core_area_um2,4.48731e+06
fold_engine,die_area_um2,4.57921e+06
fold_engine,excepted_endpoints,1472
fold_engine,exceptions,12
fold_engine,hold_slack_ns,0.129422
fold_engine,max_delays_ns,63.333
fold_engine,period_ns,13.333
fold_engine,power_mw,88.395
fold_engine,setup_slack_ns,0.454275
fold_engine,synth_cells,13183
fold_engine,timed_endpoints,35105
fold_engine,wire_length_um,2.87086e+06
