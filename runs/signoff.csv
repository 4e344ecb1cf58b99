name,figure,value
centroider,bench_cycles,83573
centroider,bench_lanes,1
centroider,bench_sat_blob_cycles,191
centroider,bench_unsat_blob_cycles,154
centroider,bench_window_from_ns,1497
centroider,bench_window_to_ns,696435
centroider,cell_area_um2,3.29634e+06
centroider,core_area_um2,8.53423e+06
centroider,die_area_um2,8.6688e+06
centroider,excepted_endpoints,5808
centroider,exceptions,10
centroider,hold_slack_ns,0.0251
centroider,max_delays_ns,8.333
centroider,period_ns,8.333
centroider,power_mw,50.6741
centroider,sat_blob_cycles_two_lanes,95.5
centroider,setup_slack_ns,-0.47307
centroider,synth_cells,276497
centroider,timed_endpoints,181406
centroider,unsat_blob_cycles_two_lanes,77
centroider,wire_length_um,1.12985e+07
