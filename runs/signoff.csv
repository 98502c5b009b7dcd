name,figure,value
eq_slice,bench_latency_cycles,10
eq_slice,bench_symbols_per_cycle_12g5,24
eq_slice,bench_symbols_per_cycle_25g,24
eq_slice,bench_training_loop_cycles,4
eq_slice,cell_area_um2,6931.29
eq_slice,core_area_um2,10365.2
eq_slice,die_area_um2,10663.3
eq_slice,excepted_endpoints,27
eq_slice,exceptions,23
eq_slice,hold_slack_ns,0.001024
eq_slice,max_delays_ns,0.482
eq_slice,period_ns,0.9645
eq_slice,power_mw,10.8429
eq_slice,setup_slack_ns,0.00686
eq_slice,synth_cells,51165
eq_slice,timed_endpoints,20189
eq_slice,wire_length_um,258027
manama_eq,bench_latency_cycles,10
manama_eq,bench_symbols_per_cycle_12g5,24
manama_eq,bench_symbols_per_cycle_25g,24
manama_eq,bench_training_loop_cycles,4
manama_eq,cell_area_um2,2343.53
manama_eq,core_area_um2,56812.9
manama_eq,die_area_um2,57868.2
manama_eq,excepted_endpoints,6566
manama_eq,exceptions,38
manama_eq,hold_slack_ns,0.002208
manama_eq,max_delays_ns,21.3935
manama_eq,period_ns,0.9645
manama_eq,power_mw,63.5424
manama_eq,setup_slack_ns,0.014252
manama_eq,synth_cells,13807
manama_eq,timed_endpoints,20954
manama_eq,wire_length_um,167562
manama_eq_hold,bench_latency_cycles,10
manama_eq_hold,bench_symbols_per_cycle_12g5,24
manama_eq_hold,bench_symbols_per_cycle_25g,24
manama_eq_hold,bench_training_loop_cycles,4
manama_eq_hold,cell_area_um2,2351.58
manama_eq_hold,core_area_um2,56812.9
manama_eq_hold,die_area_um2,57868.2
manama_eq_hold,excepted_endpoints,6570
manama_eq_hold,exceptions,38
manama_eq_hold,hold_slack_ns,0.002214
manama_eq_hold,max_delays_ns,21.3935
manama_eq_hold,period_ns,0.9645
manama_eq_hold,power_mw,63.4976
manama_eq_hold,setup_slack_ns,0.021501
manama_eq_hold,synth_cells,13877
manama_eq_hold,timed_endpoints,20957
manama_eq_hold,wire_length_um,169131
