name,figure,value
luteq,bench_cycles,7586
luteq,bench_symbols_per_cycle,40
luteq,cell_area_um2,2498.28
luteq,core_area_um2,70614.6
luteq,die_area_um2,71824
luteq,excepted_endpoints,44
luteq,exceptions,7
luteq,hold_slack_ns,0.004513
luteq,max_delays_ns,5.3545
luteq,period_ns,0.709
luteq,power_mw,618.94
luteq,setup_slack_ns,0
luteq,synth_cells,7281
luteq,timed_endpoints,15942
luteq,wire_length_um,234778
luteq_eq_tall,bench_cycles,7586
luteq_eq_tall,bench_symbols_per_cycle,40
luteq_eq_tall,cell_area_um2,3506.26
luteq_eq_tall,core_area_um2,9446.38
luteq_eq_tall,die_area_um2,9977.75
luteq_eq_tall,excepted_endpoints,0
luteq_eq_tall,exceptions,2
luteq_eq_tall,hold_slack_ns,0.008167
luteq_eq_tall,period_ns,0.709
luteq_eq_tall,power_mw,107.357
luteq_eq_tall,setup_slack_ns,0.01286
luteq_eq_tall,synth_cells,17674
luteq_eq_tall,timed_endpoints,15288
luteq_eq_tall,wire_length_um,183482
luteq_eq_wide,bench_cycles,7586
luteq_eq_wide,bench_symbols_per_cycle,40
luteq_eq_wide,cell_area_um2,3536.2
luteq_eq_wide,core_area_um2,9454.69
luteq_eq_wide,die_area_um2,9977.75
luteq_eq_wide,excepted_endpoints,0
luteq_eq_wide,exceptions,2
luteq_eq_wide,hold_slack_ns,0.009125
luteq_eq_wide,period_ns,0.709
luteq_eq_wide,power_mw,107.865
luteq_eq_wide,setup_slack_ns,0.009727
luteq_eq_wide,synth_cells,17674
luteq_eq_wide,timed_endpoints,15288
luteq_eq_wide,wire_length_um,199401
luteq_upd,bench_cycles,7586
luteq_upd,bench_symbols_per_cycle,40
luteq_upd,cell_area_um2,5101.57
luteq_upd,core_area_um2,15052.3
luteq_upd,die_area_um2,15625
luteq_upd,excepted_endpoints,0
luteq_upd,exceptions,2
luteq_upd,hold_slack_ns,0.008923
luteq_upd,period_ns,0.709
luteq_upd,power_mw,167.234
luteq_upd,setup_slack_ns,0.004918
luteq_upd,synth_cells,30148
luteq_upd,timed_endpoints,22386
luteq_upd,wire_length_um,390319
