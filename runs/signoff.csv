name,figure,value
lane,bench_frame_cycles,14866
lane,bench_full_end_ns,678253
lane,bench_full_start_ns,213461
lane,bench_idle_end_ns,1.16599e+06
lane,bench_idle_start_ns,682932
lane,bench_ref_read_cycles,4
lane,bench_search_cycles,8351
lane,cell_area_um2,1.30204e+06
lane,core_area_um2,2.9472e+06
lane,die_area_um2,2.9808e+06
lane,excepted_endpoints,15460
lane,exceptions,6
lane,hold_slack_ns,0.042078
lane,max_delays_ns,48.695
lane,period_ns,8.695
lane,power_mw,55.4259
lane,setup_slack_ns,-3.41015
lane,synth_cells,70953
lane,timed_endpoints,52133
lane,wire_length_um,4.85891e+06
