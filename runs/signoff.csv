name,figure,value
mhe,bench_frame_cycles,81979
mhe,bench_solve_cycles_max,550
mhe,cell_area_um2,14731.5
mhe,core_area_um2,37056.1
mhe,die_area_um2,38631.2
mhe,excepted_endpoints,4596
mhe,exceptions,26
mhe,hold_slack_ns,0.003451
mhe,max_delays_ns,6.111
mhe,period_ns,1.111
mhe,power_mw,52.8396
mhe,setup_slack_ns,0.018201
mhe,synth_cells,95676
mhe,timed_endpoints,69534
mhe,wire_length_um,764325
