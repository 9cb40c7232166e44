name,figure,value
divrx,bench_bist_cycles,12043
divrx,bench_mark_in_group_cycles,1206
divrx,bench_symbol_cycles,709
divrx,cell_area_um2,313621
divrx,core_area_um2,9.84441e+06
divrx,die_area_um2,9.97928e+06
divrx,excepted_endpoints,1298
divrx,exceptions,12
divrx,hold_slack_ns,0.114546
divrx,max_delays_ns,47.518
divrx,period_ns,7.518
divrx,power_mw,81.602
divrx,setup_slack_ns,0.410496
divrx,synth_cells,10571
divrx,timed_endpoints,14026
divrx,wire_length_um,1.44241e+06
divrx_comb,bench_bist_cycles,11529
divrx_comb,cell_area_um2,150735
divrx_comb,core_area_um2,1.02088e+06
divrx_comb,die_area_um2,1.06489e+06
divrx_comb,excepted_endpoints,0
divrx_comb,exceptions,4
divrx_comb,hold_slack_ns,0.060127
divrx_comb,period_ns,7.518
divrx_comb,power_mw,16.0988
divrx_comb,setup_slack_ns,0.407891
divrx_comb,synth_cells,5176
divrx_comb,timed_endpoints,7998
divrx_comb,wire_length_um,595379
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
