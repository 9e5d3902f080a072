name,figure,value
julier_bb,bench_fft_cycles,1360
julier_bb,bench_window_update_cycles,10
julier_bb,cell_area_um2,18189.4
julier_bb,core_area_um2,51969.4
julier_bb,die_area_um2,52986.8
julier_bb,excepted_endpoints,15222
julier_bb,exceptions,40
julier_bb,hold_slack_ns,-0.002005
julier_bb,max_delays_ns,17.7008
julier_bb,period_ns,0.8888
julier_bb,power_mw,101.461
julier_bb,setup_slack_ns,0.015569
julier_bb,synth_cells,106021
julier_bb,timed_endpoints,141395
julier_bb,wire_length_um,690159
