name,figure,value
paprika_trk,bench_dump_to_rate_cycles,20
paprika_trk,bench_lost_samples,0
paprika_trk,bench_update_cycles,17
paprika_trk,cell_area_um2,1.33552e+06
paprika_trk,core_area_um2,3.63852e+06
paprika_trk,die_area_um2,6.94322e+06
paprika_trk,hold_slack_ns,-1.32265
paprika_trk,period_ns,7.5
paprika_trk,power_mw,56.3398
paprika_trk,setup_slack_ns,-1.73054
paprika_trk,synth_cells,64123
paprika_trk,wire_length_um,1.05405e+07
