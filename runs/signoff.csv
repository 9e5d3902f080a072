name,figure,value
julier_bb,bench_fft_cycles,1360
julier_bb,bench_window_update_cycles,10
julier_bb,cell_area_um2,18173.7
julier_bb,core_area_um2,51969.4
julier_bb,die_area_um2,52986.8
julier_bb,excepted_endpoints,8734
julier_bb,exceptions,40
julier_bb,hold_slack_ns,0.012882
julier_bb,max_delays_ns,17.6707
julier_bb,period_ns,0.8888
julier_bb,power_mw,101.254
julier_bb,setup_slack_ns,0.038741
julier_bb,synth_cells,104993
julier_bb,timed_endpoints,143196
julier_bb,wire_length_um,680204
julier_bb_eco,bench_fft_cycles,1360
julier_bb_eco,bench_window_update_cycles,10
julier_bb_eco,cell_area_um2,18108.5
julier_bb_eco,core_area_um2,51969.4
julier_bb_eco,die_area_um2,52986.8
julier_bb_eco,excepted_endpoints,8696
julier_bb_eco,exceptions,40
julier_bb_eco,hold_slack_ns,0.013329
julier_bb_eco,max_delays_ns,17.6959
julier_bb_eco,period_ns,0.8888
julier_bb_eco,power_mw,101.212
julier_bb_eco,setup_slack_ns,0.039599
julier_bb_eco,synth_cells,105319
julier_bb_eco,timed_endpoints,142704
julier_bb_eco,wire_length_um,689451
julier_bb_eco_1_2,bench_fft_cycles,1360
julier_bb_eco_1_2,bench_window_update_cycles,10
julier_bb_eco_1_2,cell_area_um2,18120.6
julier_bb_eco_1_2,core_area_um2,51969.4
julier_bb_eco_1_2,die_area_um2,52986.8
julier_bb_eco_1_2,excepted_endpoints,8704
julier_bb_eco_1_2,exceptions,40
julier_bb_eco_1_2,hold_slack_ns,0.013329
julier_bb_eco_1_2,max_delays_ns,17.6959
julier_bb_eco_1_2,period_ns,0.8888
julier_bb_eco_1_2,power_mw,101.22
julier_bb_eco_1_2,setup_slack_ns,0.038884
julier_bb_eco_1_2,synth_cells,105112
julier_bb_eco_1_2,timed_endpoints,142728
julier_bb_eco_1_2,wire_length_um,691365
