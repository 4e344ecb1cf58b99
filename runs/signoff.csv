name,figure,value
centroider,bench_cycles,83885
centroider,bench_lanes,1
centroider,bench_sat_blob_cycles,211
centroider,bench_unsat_blob_cycles,155
centroider,bench_window_from_ns,1497
centroider,bench_window_to_ns,699035
centroider,cell_area_um2,3.18516e+06
centroider,core_area_um2,8.53423e+06
centroider,die_area_um2,8.6688e+06
centroider,excepted_endpoints,5816
centroider,exceptions,10
centroider,hold_slack_ns,-1.02191
centroider,max_delays_ns,8.333
centroider,period_ns,8.333
centroider,power_mw,47.4386
centroider,sat_blob_cycles_two_lanes,105.5
centroider,setup_slack_ns,-1.73743
centroider,synth_cells,263672
centroider,timed_endpoints,180508
centroider,unsat_blob_cycles_two_lanes,77.5
centroider,wire_length_um,1.13902e+07
