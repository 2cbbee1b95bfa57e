name,figure,value
dlc_slice,bench_bist_running_end_ns,8730.6
dlc_slice,bench_bist_running_start_ns,6410.6
dlc_slice,bench_bist_tck_cycles,605
dlc_slice,bench_fill_cycles_per_group,8
dlc_slice,bench_hit_cycles_per_line,2
dlc_slice,bench_hit_cycles_per_line_reads_one_slice,2
dlc_slice,bench_hit_cycles_per_line_reads_round_robin,2
dlc_slice,bench_hit_cycles_per_line_reads_sixteen_each_slice,2
dlc_slice,bench_hit_cycles_per_line_writes_one_slice,2
dlc_slice,bench_hit_cycles_per_line_writes_round_robin,2
dlc_slice,bench_hit_latency_cycles,8
dlc_slice,bench_mixed_all_end_ns,6295.5
dlc_slice,bench_mixed_all_fill_cycles_per_group,8
dlc_slice,bench_mixed_all_hit_cycles_per_line,4
dlc_slice,bench_mixed_all_start_ns,5095.5
dlc_slice,bench_mixed_all_writeback_cycles_per_group,8
dlc_slice,bench_mixed_one_end_ns,7957.5
dlc_slice,bench_mixed_one_fill_cycles_per_group,32.432
dlc_slice,bench_mixed_one_hit_cycles_per_line,3.209
dlc_slice,bench_mixed_one_start_ns,6757.5
dlc_slice,bench_mixed_one_writeback_cycles_per_group,30.769
dlc_slice,cell_area_um2,4434.33
dlc_slice,core_area_um2,30111.3
dlc_slice,die_area_um2,30504.6
dlc_slice,excepted_endpoints,12
dlc_slice,exceptions,7
dlc_slice,hold_slack_ns,0.007646
dlc_slice,period_ns,1
dlc_slice,power_mw,40.3982
dlc_slice,setup_slack_ns,0.025174
dlc_slice,synth_cells,19851
dlc_slice,timed_endpoints,63721
dlc_slice,wire_length_um,495834
dlc_top,bench_bist_running_end_ns,8730.6
dlc_top,bench_bist_running_start_ns,6410.6
dlc_top,bench_bist_tck_cycles,605
dlc_top,bench_fill_cycles_per_group,8
dlc_top,bench_hit_cycles_per_line,2
dlc_top,bench_hit_cycles_per_line_reads_one_slice,2
dlc_top,bench_hit_cycles_per_line_reads_round_robin,2
dlc_top,bench_hit_cycles_per_line_reads_sixteen_each_slice,2
dlc_top,bench_hit_cycles_per_line_writes_one_slice,2
dlc_top,bench_hit_cycles_per_line_writes_round_robin,2
dlc_top,bench_hit_latency_cycles,8
dlc_top,bench_mixed_all_end_ns,6295.5
dlc_top,bench_mixed_all_fill_cycles_per_group,8
dlc_top,bench_mixed_all_hit_cycles_per_line,4
dlc_top,bench_mixed_all_start_ns,5095.5
dlc_top,bench_mixed_all_writeback_cycles_per_group,8
dlc_top,bench_mixed_one_end_ns,7957.5
dlc_top,bench_mixed_one_fill_cycles_per_group,32.432
dlc_top,bench_mixed_one_hit_cycles_per_line,3.209
dlc_top,bench_mixed_one_start_ns,6757.5
dlc_top,bench_mixed_one_writeback_cycles_per_group,30.769
dlc_top,cell_area_um2,8208.76
dlc_top,core_area_um2,193167
dlc_top,die_area_um2,193458
dlc_top,excepted_endpoints,3251
dlc_top,exceptions,19
dlc_top,hold_slack_ns,0.007128
dlc_top,max_delays_ns,1
dlc_top,period_ns,1
dlc_top,power_mw,231.531
dlc_top,setup_slack_ns,0.039409
dlc_top,synth_cells,32944
dlc_top,timed_endpoints,122278
dlc_top,wire_length_um,1.27271e+06
