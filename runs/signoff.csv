name,figure,value
lane,bench_first_beat_delay_cycles,24846
lane,bench_first_beat_delay_ns,216033
lane,bench_frame_cycles,14884
lane,bench_full_end_ns,680688
lane,bench_full_start_ns,214243
lane,bench_idle_end_ns,1.16998e+06
lane,bench_idle_start_ns,685332
lane,bench_last_beat_delay_cycles,33038
lane,bench_last_beat_delay_ns,287262
lane,bench_ref_read_cycles,4
lane,bench_search_cycles,8692
lane,cell_area_um2,1.45394e+06
lane,core_area_um2,2.9472e+06
lane,die_area_um2,2.9808e+06
lane,excepted_endpoints,16884
lane,exceptions,6
lane,hold_slack_ns,0.048695
lane,max_delays_ns,51.7397
lane,period_ns,8.695
lane,power_mw,61.292
lane,setup_slack_ns,0.092076
lane,synth_cells,75423
lane,timed_endpoints,55726
lane,wire_length_um,5.17777e+06
top,bench_first_beat_delay_cycles,24846
top,bench_first_beat_delay_ns,216033
top,bench_frame_cycles,14884
top,bench_full_end_ns,680688
top,bench_full_start_ns,214243
top,bench_idle_end_ns,1.16998e+06
top,bench_idle_start_ns,685332
top,bench_last_beat_delay_cycles,33038
top,bench_last_beat_delay_ns,287262
top,bench_ref_read_cycles,4
top,bench_search_cycles,8692
top,cell_area_um2,704229
top,core_area_um2,1.50876e+07
top,die_area_um2,1.50913e+07
top,excepted_endpoints,8404
top,exceptions,28
top,hold_slack_ns,0.001304
top,max_delays_ns,97.5572
top,period_ns,8.695
top,power_mw,270.501
top,setup_slack_ns,0.205686
top,synth_cells,33065
top,timed_endpoints,32607
top,wire_length_um,4.42342e+06
