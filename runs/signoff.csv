name,figure,value
paprika_trk,bench_dump_to_rate_cycles,21
paprika_trk,bench_lost_samples,0
paprika_trk,bench_update_cycles,18
paprika_trk,cell_area_um2,1.43071e+06
paprika_trk,core_area_um2,3.63852e+06
paprika_trk,die_area_um2,6.94322e+06
paprika_trk,excepted_endpoints,25626
paprika_trk,exceptions,22
paprika_trk,hold_slack_ns,0.086529
paprika_trk,max_delays_ns,135
paprika_trk,period_ns,7.5
paprika_trk,power_mw,43.1066
paprika_trk,setup_slack_ns,0.164562
paprika_trk,synth_cells,60357
paprika_trk,timed_endpoints,121573
paprika_trk,wire_length_um,8.73278e+06
