name,figure,value
mhe,bench_frame_cycles,81978
mhe,bench_solve_cycles_max,550
mhe,cell_area_um2,12978.4
mhe,core_area_um2,33544.7
mhe,die_area_um2,35047.1
mhe,excepted_endpoints,4596
mhe,exceptions,26
mhe,hold_slack_ns,0.004863
mhe,max_delays_ns,6.111
mhe,period_ns,1.111
mhe,power_mw,31.4257
mhe,setup_slack_ns,0.012781
mhe,synth_cells,79621
mhe,timed_endpoints,61996
mhe,wire_length_um,681886
mhe_trial,bench_frame_cycles,81978
mhe_trial,bench_solve_cycles_max,550
mhe_trial,cell_area_um2,12978.4
mhe_trial,core_area_um2,33544.7
mhe_trial,die_area_um2,35047.1
mhe_trial,excepted_endpoints,4596
mhe_trial,exceptions,26
mhe_trial,hold_slack_ns,0.004863
mhe_trial,max_delays_ns,6.111
mhe_trial,period_ns,1.111
mhe_trial,power_mw,31.4257
mhe_trial,setup_slack_ns,0.012781
mhe_trial,synth_cells,79564
mhe_trial,timed_endpoints,61998
mhe_trial,wire_length_um,682009
