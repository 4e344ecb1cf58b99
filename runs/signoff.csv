name,figure,value
centroider,bench_cycles,83573
centroider,bench_lanes,1
centroider,bench_sat_blob_cycles,191
centroider,bench_unsat_blob_cycles,154
centroider,bench_window_from_ns,1497
centroider,bench_window_to_ns,696452
centroider,cell_area_um2,3.15615e+06
centroider,core_area_um2,8.53423e+06
centroider,die_area_um2,8.6688e+06
centroider,excepted_endpoints,5804
centroider,exceptions,10
centroider,hold_slack_ns,-0.434587
centroider,max_delays_ns,8.333
centroider,period_ns,8.333
centroider,power_mw,47.2317
centroider,sat_blob_cycles_two_lanes,95.5
centroider,setup_slack_ns,-0.477027
centroider,synth_cells,269516
centroider,timed_endpoints,175382
centroider,unsat_blob_cycles_two_lanes,77
centroider,wire_length_um,1.11435e+07
