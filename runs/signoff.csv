name,figure,value
lafayette_cdr,bench_burst_end_latency_cycles,9
lafayette_cdr,bench_cycles,9583
lafayette_cdr,bench_power_from_ns,55
lafayette_cdr,bench_power_to_ns,8957
lafayette_cdr,bench_symbol_latency_cycles,9
lafayette_cdr,bench_symbols_per_cycle,32
lafayette_cdr,bench_window_latency_cycles,24
lafayette_cdr,cell_area_um2,6731
lafayette_cdr,core_area_um2,16243.3
lafayette_cdr,die_area_um2,17370
lafayette_cdr,excepted_endpoints,8
lafayette_cdr,exceptions,5
lafayette_cdr,hold_slack_ns,0.005511
lafayette_cdr,max_delays_ns,5.941
lafayette_cdr,period_ns,0.941
lafayette_cdr,power_mw,23.1008
lafayette_cdr,setup_slack_ns,0.003204
lafayette_cdr,synth_cells,50824
lafayette_cdr,timed_endpoints,18724
lafayette_cdr,wire_length_um,206621
