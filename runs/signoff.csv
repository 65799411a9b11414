name,figure,value
mhe,bench_frame_cycles,81978
mhe,bench_solve_cycles_max,550
mhe,cell_area_um2,12741.2
mhe,core_area_um2,33544.7
mhe,die_area_um2,35047.1
mhe,excepted_endpoints,4596
mhe,exceptions,26
mhe,hold_slack_ns,0.00441
mhe,max_delays_ns,6.111
mhe,period_ns,1.111
mhe,power_mw,48.6125
mhe,setup_slack_ns,0.009085
mhe,synth_cells,79621
mhe,timed_endpoints,61794
mhe,wire_length_um,675262
