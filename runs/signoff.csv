name,figure,value
mhe,bench_frame_cycles,81978
mhe,bench_solve_cycles_max,550
mhe,cell_area_um2,12987.5
mhe,core_area_um2,33544.7
mhe,die_area_um2,35047.1
mhe,excepted_endpoints,4596
mhe,exceptions,26
mhe,hold_slack_ns,0.004581
mhe,max_delays_ns,6.111
mhe,period_ns,1.111
mhe,power_mw,31.4926
mhe,setup_slack_ns,0.004532
mhe,synth_cells,79621
mhe,timed_endpoints,61996
mhe,wire_length_um,682263
