name,figure,value
divrx,bench_bist_cycles,12043
divrx,bench_mark_in_group_cycles,1206
divrx,bench_symbol_cycles,709
divrx,cell_area_um2,314109
divrx,core_area_um2,9.93876e+06
divrx,die_area_um2,1.00743e+07
divrx,excepted_endpoints,1408
divrx,exceptions,12
divrx,hold_slack_ns,0.073687
divrx,max_delays_ns,46.666
divrx,period_ns,6.666
divrx,power_mw,93.2955
divrx,setup_slack_ns,0.337219
divrx,synth_cells,10642
divrx,timed_endpoints,14028
divrx,wire_length_um,1.43344e+06
divrx_comb,bench_bist_cycles,11529
divrx_comb,cell_area_um2,155008
divrx_comb,core_area_um2,1.03179e+06
divrx_comb,die_area_um2,1.07604e+06
divrx_comb,excepted_endpoints,0
divrx_comb,exceptions,4
divrx_comb,hold_slack_ns,0.03795
divrx_comb,period_ns,6.666
divrx_comb,power_mw,18.5258
divrx_comb,setup_slack_ns,0.224462
divrx_comb,synth_cells,5196
divrx_comb,timed_endpoints,7998
divrx_comb,wire_length_um,611735
divrx_eco,bench_symbol_cycles,709
divrx_eco,cell_area_um2,283823
divrx_eco,core_area_um2,9.65556e+06
divrx_eco,die_area_um2,9.78914e+06
divrx_eco,excepted_endpoints,800
divrx_eco,exceptions,12
divrx_eco,hold_slack_ns,0.103119
divrx_eco,max_delays_ns,47.518
divrx_eco,period_ns,7.518
divrx_eco,power_mw,102.991
divrx_eco,setup_slack_ns,0.266543
divrx_eco,synth_cells,9425
divrx_eco,timed_endpoints,11863
divrx_eco,wire_length_um,1.31511e+06
