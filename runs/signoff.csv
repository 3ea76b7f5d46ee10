name,figure,value
klt_tracker,bench_cycles,52286
klt_tracker,bench_iteration_cycles,228
klt_tracker,bench_load_stall_cycles,128
klt_tracker,bench_power_window_end_ns,53761
klt_tracker,bench_power_window_start_ns,50761
klt_tracker,bench_solve_cycles,224
klt_tracker,cell_area_um2,12903
klt_tracker,core_area_um2,37225.1
klt_tracker,die_area_um2,38947.1
klt_tracker,excepted_endpoints,11916
klt_tracker,exceptions,29
klt_tracker,hold_slack_ns,0.010956
klt_tracker,max_delays_ns,35.111
klt_tracker,period_ns,1.111
klt_tracker,power_mw,100.313
klt_tracker,setup_slack_ns,0.032861
klt_tracker,synth_cells,76520
klt_tracker,timed_endpoints,143294
klt_tracker,wire_length_um,567905
klt_tracker_1ghz,bench_cycles,52315
klt_tracker_1ghz,bench_iteration_cycles,229
klt_tracker_1ghz,bench_load_stall_cycles,128
klt_tracker_1ghz,bench_power_window_end_ns,48714
klt_tracker_1ghz,bench_power_window_start_ns,45714
klt_tracker_1ghz,bench_solve_cycles,224
klt_tracker_1ghz,cell_area_um2,13250.2
klt_tracker_1ghz,core_area_um2,37225.1
klt_tracker_1ghz,die_area_um2,38947.1
klt_tracker_1ghz,excepted_endpoints,11960
klt_tracker_1ghz,exceptions,29
klt_tracker_1ghz,hold_slack_ns,0.016193
klt_tracker_1ghz,max_delays_ns,35
klt_tracker_1ghz,period_ns,1
klt_tracker_1ghz,power_mw,112.293
klt_tracker_1ghz,setup_slack_ns,0.02078
klt_tracker_1ghz,synth_cells,79092
klt_tracker_1ghz,timed_endpoints,144372
klt_tracker_1ghz,wire_length_um,585757
klt_tracker_1ghz_lp,bench_cycles,52315
klt_tracker_1ghz_lp,bench_iteration_cycles,229
klt_tracker_1ghz_lp,bench_load_stall_cycles,128
klt_tracker_1ghz_lp,bench_power_window_end_ns,48714
klt_tracker_1ghz_lp,bench_power_window_start_ns,45714
klt_tracker_1ghz_lp,bench_solve_cycles,224
klt_tracker_1ghz_lp,cell_area_um2,13548.9
klt_tracker_1ghz_lp,core_area_um2,37225.1
klt_tracker_1ghz_lp,die_area_um2,38947.1
klt_tracker_1ghz_lp,excepted_endpoints,12008
klt_tracker_1ghz_lp,exceptions,29
klt_tracker_1ghz_lp,hold_slack_ns,0.016305
klt_tracker_1ghz_lp,max_delays_ns,35
klt_tracker_1ghz_lp,period_ns,1
klt_tracker_1ghz_lp,power_mw,101.369
klt_tracker_1ghz_lp,setup_slack_ns,0.010083
klt_tracker_1ghz_lp,synth_cells,79276
klt_tracker_1ghz_lp,timed_endpoints,144466
klt_tracker_1ghz_lp,wire_length_um,609122
klt_tracker_1ghz_lp_eco1,bench_cycles,52315
klt_tracker_1ghz_lp_eco1,bench_iteration_cycles,229
klt_tracker_1ghz_lp_eco1,bench_load_stall_cycles,128
klt_tracker_1ghz_lp_eco1,bench_power_window_end_ns,48714
klt_tracker_1ghz_lp_eco1,bench_power_window_start_ns,45714
klt_tracker_1ghz_lp_eco1,bench_solve_cycles,224
klt_tracker_1ghz_lp_eco1,bench_stall_clear_gap_cycles,30
klt_tracker_1ghz_lp_eco1,cell_area_um2,13548.9
klt_tracker_1ghz_lp_eco1,core_area_um2,37225.1
klt_tracker_1ghz_lp_eco1,die_area_um2,38947.1
klt_tracker_1ghz_lp_eco1,excepted_endpoints,12016
klt_tracker_1ghz_lp_eco1,exceptions,29
klt_tracker_1ghz_lp_eco1,hold_slack_ns,0.016305
klt_tracker_1ghz_lp_eco1,max_delays_ns,35
klt_tracker_1ghz_lp_eco1,period_ns,1
klt_tracker_1ghz_lp_eco1,power_mw,101.369
klt_tracker_1ghz_lp_eco1,setup_slack_ns,0.010732
klt_tracker_1ghz_lp_eco1,synth_cells,79049
klt_tracker_1ghz_lp_eco1,timed_endpoints,144477
klt_tracker_1ghz_lp_eco1,wire_length_um,609277
klt_tracker_1ghz_lp_eco2,bench_cycles,52315
klt_tracker_1ghz_lp_eco2,bench_iteration_cycles,229
klt_tracker_1ghz_lp_eco2,bench_load_stall_cycles,128
klt_tracker_1ghz_lp_eco2,bench_power_window_end_ns,48714
klt_tracker_1ghz_lp_eco2,bench_power_window_start_ns,45714
klt_tracker_1ghz_lp_eco2,bench_solve_cycles,224
klt_tracker_1ghz_lp_eco2,bench_stall_clear_gap_cycles,30
klt_tracker_1ghz_lp_eco2,cell_area_um2,13548.9
klt_tracker_1ghz_lp_eco2,core_area_um2,37225.1
klt_tracker_1ghz_lp_eco2,die_area_um2,38947.1
klt_tracker_1ghz_lp_eco2,excepted_endpoints,12016
klt_tracker_1ghz_lp_eco2,exceptions,29
klt_tracker_1ghz_lp_eco2,hold_slack_ns,0.016305
klt_tracker_1ghz_lp_eco2,max_delays_ns,35
klt_tracker_1ghz_lp_eco2,period_ns,1
klt_tracker_1ghz_lp_eco2,power_mw,101.369
klt_tracker_1ghz_lp_eco2,setup_slack_ns,0.010732
klt_tracker_1ghz_lp_eco2,synth_cells,78167
klt_tracker_1ghz_lp_eco2,timed_endpoints,144477
klt_tracker_1ghz_lp_eco2,wire_length_um,609304
klt_tracker_eco1,bench_cycles,52286
klt_tracker_eco1,bench_iteration_cycles,228
klt_tracker_eco1,bench_load_stall_cycles,128
klt_tracker_eco1,bench_power_window_end_ns,53761
klt_tracker_eco1,bench_power_window_start_ns,50761
klt_tracker_eco1,bench_solve_cycles,224
klt_tracker_eco1,cell_area_um2,12969.6
klt_tracker_eco1,core_area_um2,37225.1
klt_tracker_eco1,die_area_um2,38947.1
klt_tracker_eco1,excepted_endpoints,11942
klt_tracker_eco1,exceptions,29
klt_tracker_eco1,hold_slack_ns,0.011241
klt_tracker_eco1,max_delays_ns,35.111
klt_tracker_eco1,period_ns,1.111
klt_tracker_eco1,power_mw,100.517
klt_tracker_eco1,setup_slack_ns,0.033462
klt_tracker_eco1,synth_cells,76983
klt_tracker_eco1,timed_endpoints,144328
klt_tracker_eco1,wire_length_um,605045
klt_tracker_rel101,bench_cycles,52286
klt_tracker_rel101,bench_iteration_cycles,228
klt_tracker_rel101,bench_load_stall_cycles,128
klt_tracker_rel101,bench_power_window_end_ns,53761
klt_tracker_rel101,bench_power_window_start_ns,50761
klt_tracker_rel101,bench_solve_cycles,224
klt_tracker_rel101,cell_area_um2,12916.7
klt_tracker_rel101,core_area_um2,37225.1
klt_tracker_rel101,die_area_um2,38947.1
klt_tracker_rel101,excepted_endpoints,11916
klt_tracker_rel101,exceptions,29
klt_tracker_rel101,hold_slack_ns,0.010963
klt_tracker_rel101,max_delays_ns,35.111
klt_tracker_rel101,period_ns,1.111
klt_tracker_rel101,power_mw,100.317
klt_tracker_rel101,setup_slack_ns,0.036307
klt_tracker_rel101,synth_cells,76527
klt_tracker_rel101,timed_endpoints,143294
klt_tracker_rel101,wire_length_um,572129
klt_tracker_rel111,bench_cycles,52286
klt_tracker_rel111,bench_iteration_cycles,228
klt_tracker_rel111,bench_load_stall_cycles,128
klt_tracker_rel111,bench_power_window_end_ns,53761
klt_tracker_rel111,bench_power_window_start_ns,50761
klt_tracker_rel111,bench_solve_cycles,224
klt_tracker_rel111,cell_area_um2,12979
klt_tracker_rel111,core_area_um2,37225.1
klt_tracker_rel111,die_area_um2,38947.1
klt_tracker_rel111,excepted_endpoints,11942
klt_tracker_rel111,exceptions,29
klt_tracker_rel111,hold_slack_ns,0.011206
klt_tracker_rel111,max_delays_ns,35.111
klt_tracker_rel111,period_ns,1.111
klt_tracker_rel111,power_mw,100.52
klt_tracker_rel111,setup_slack_ns,0.033887
klt_tracker_rel111,synth_cells,76984
klt_tracker_rel111,timed_endpoints,144328
klt_tracker_rel111,wire_length_um,607908
klt_tracker_rel201,bench_cycles,52315
klt_tracker_rel201,bench_iteration_cycles,229
klt_tracker_rel201,bench_load_stall_cycles,128
klt_tracker_rel201,bench_power_window_end_ns,48714
klt_tracker_rel201,bench_power_window_start_ns,45714
klt_tracker_rel201,bench_solve_cycles,224
klt_tracker_rel201,cell_area_um2,13266.6
klt_tracker_rel201,core_area_um2,37225.1
klt_tracker_rel201,die_area_um2,38947.1
klt_tracker_rel201,excepted_endpoints,11960
klt_tracker_rel201,exceptions,29
klt_tracker_rel201,hold_slack_ns,0.01466
klt_tracker_rel201,max_delays_ns,35
klt_tracker_rel201,period_ns,1
klt_tracker_rel201,power_mw,112.295
klt_tracker_rel201,setup_slack_ns,0.01704
klt_tracker_rel201,synth_cells,79110
klt_tracker_rel201,timed_endpoints,144372
klt_tracker_rel201,wire_length_um,589973
