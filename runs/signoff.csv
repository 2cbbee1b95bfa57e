name,figure,value
dlc_slice,bench_bist_tck_cycles,605
dlc_slice,bench_fill_cycles_per_group,8
dlc_slice,bench_hit_cycles_per_line,2
dlc_slice,bench_hit_latency_cycles,7
dlc_slice,cell_area_um2,4434.33
dlc_slice,core_area_um2,30111.3
dlc_slice,die_area_um2,30504.6
dlc_slice,excepted_endpoints,12
dlc_slice,exceptions,7
dlc_slice,hold_slack_ns,0.007646
dlc_slice,period_ns,1
dlc_slice,power_mw,35.704
dlc_slice,setup_slack_ns,0.025174
dlc_slice,synth_cells,19851
dlc_slice,timed_endpoints,63721
dlc_slice,wire_length_um,495834
dlc_top,bench_bist_tck_cycles,605
dlc_top,bench_fill_cycles_per_group,8
dlc_top,bench_hit_cycles_per_line,2
dlc_top,bench_hit_latency_cycles,7
dlc_top,cell_area_um2,8054.49
dlc_top,core_area_um2,193167
dlc_top,die_area_um2,193458
dlc_top,excepted_endpoints,3131
dlc_top,exceptions,19
dlc_top,hold_slack_ns,0.007005
dlc_top,max_delays_ns,1
dlc_top,period_ns,1
dlc_top,power_mw,198.794
dlc_top,setup_slack_ns,0.038774
dlc_top,synth_cells,32071
dlc_top,timed_endpoints,118403
dlc_top,wire_length_um,1.27051e+06
