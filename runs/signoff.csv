name,figure,value
luteq_eq_wide,bench_cycles,7583
luteq_eq_wide,bench_symbols_per_cycle,40
luteq_eq_wide,cell_area_um2,3528.8
luteq_eq_wide,core_area_um2,15244.7
luteq_eq_wide,die_area_um2,15884
luteq_eq_wide,excepted_endpoints,0
luteq_eq_wide,exceptions,2
luteq_eq_wide,hold_slack_ns,0.010373
luteq_eq_wide,period_ns,0.709
luteq_eq_wide,power_mw,107.083
luteq_eq_wide,setup_slack_ns,0.019453
luteq_eq_wide,synth_cells,17674
luteq_eq_wide,timed_endpoints,15288
luteq_eq_wide,wire_length_um,225412
