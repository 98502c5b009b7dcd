name,figure,value
eq_slice,bench_latency_cycles,10
eq_slice,bench_symbols_per_cycle_12g5,24
eq_slice,bench_symbols_per_cycle_25g,24
eq_slice,cell_area_um2,6878.79
eq_slice,core_area_um2,10365.2
eq_slice,die_area_um2,10663.3
eq_slice,excepted_endpoints,26
eq_slice,exceptions,21
eq_slice,hold_slack_ns,-0.11794
eq_slice,max_delays_ns,0.482
eq_slice,period_ns,0.9645
eq_slice,power_mw,10.8174
eq_slice,setup_slack_ns,-1.67368
eq_slice,synth_cells,51165
eq_slice,timed_endpoints,23485
eq_slice,wire_length_um,254286
