name,figure,value
uci_slice,bench_held_csi2_re_per_cycle,8
uci_slice,bench_llr_re_per_cycle,8
uci_slice,bench_part2_latency_cycles,14
uci_slice,bench_random_re_per_cycle,4.778
uci_slice,bench_ring_full_re_per_cycle,0.979
uci_slice,bench_second_pass_input_wait_cycles,0
uci_slice,bench_second_pass_job_wait_cycles,2202
uci_slice,bench_uci_dense_re_per_cycle,8
uci_slice,cell_area_um2,6924.7
uci_slice,core_area_um2,19742.5
uci_slice,die_area_um2,20354.8
uci_slice,excepted_endpoints,2
uci_slice,exceptions,4
uci_slice,hold_slack_ns,0.006602
uci_slice,period_ns,1.176
uci_slice,power_mw,69.5298
uci_slice,setup_slack_ns,0.151213
uci_slice,synth_cells,36589
uci_slice,timed_endpoints,37606
uci_slice,wire_length_um,410811
uci_slice_eco,bench_held_csi2_re_per_cycle,8
uci_slice_eco,bench_llr_re_per_cycle,8
uci_slice_eco,bench_part2_latency_cycles,14
uci_slice_eco,bench_random_re_per_cycle,4.778
uci_slice_eco,bench_ring_full_re_per_cycle,0.979
uci_slice_eco,bench_second_pass_input_wait_cycles,0
uci_slice_eco,bench_second_pass_job_wait_cycles,2202
uci_slice_eco,bench_uci_dense_re_per_cycle,8
uci_slice_eco,cell_area_um2,6929.79
uci_slice_eco,core_area_um2,19742.5
uci_slice_eco,die_area_um2,20354.8
uci_slice_eco,excepted_endpoints,2
uci_slice_eco,exceptions,4
uci_slice_eco,hold_slack_ns,0.006602
uci_slice_eco,period_ns,1.176
uci_slice_eco,power_mw,69.5348
uci_slice_eco,setup_slack_ns,0.034559
uci_slice_eco,synth_cells,36702
uci_slice_eco,timed_endpoints,37618
uci_slice_eco,urgent_read_cells_added_and_moved,54
uci_slice_eco,urgent_read_cells_changed,70
uci_slice_eco,wire_length_um,412454
uci_top,bench_held_csi2_re_per_cycle,8
uci_top,bench_llr_re_per_cycle,8
uci_top,bench_part2_latency_cycles,14
uci_top,bench_random_re_per_cycle,4.778
uci_top,bench_ring_full_re_per_cycle,0.979
uci_top,bench_second_pass_input_wait_cycles,0
uci_top,bench_second_pass_job_wait_cycles,2202
uci_top,bench_uci_dense_re_per_cycle,8
uci_top,cell_area_um2,8099.12
uci_top,core_area_um2,226197
uci_top,die_area_um2,227580
uci_top,excepted_endpoints,180
uci_top,exceptions,14
uci_top,hold_slack_ns,0.00806
uci_top,max_delays_ns,6.176
uci_top,period_ns,1.176
uci_top,power_mw,573.291
uci_top,setup_slack_ns,0.036932
uci_top,synth_cells,33034
uci_top,timed_endpoints,40686
uci_top,wire_length_um,1.08091e+06
uci_top_eco,bench_held_csi2_re_per_cycle,8
uci_top_eco,bench_llr_re_per_cycle,8
uci_top_eco,bench_part2_latency_cycles,14
uci_top_eco,bench_random_re_per_cycle,4.778
uci_top_eco,bench_ring_full_re_per_cycle,0.979
uci_top_eco,bench_second_pass_input_wait_cycles,0
uci_top_eco,bench_second_pass_job_wait_cycles,2202
uci_top_eco,bench_uci_dense_re_per_cycle,8
uci_top_eco,cell_area_um2,8099.12
uci_top_eco,core_area_um2,226197
uci_top_eco,die_area_um2,227580
uci_top_eco,excepted_endpoints,180
uci_top_eco,exceptions,14
uci_top_eco,hold_slack_ns,0.00806
uci_top_eco,max_delays_ns,6.176
uci_top_eco,period_ns,1.176
uci_top_eco,power_mw,573.331
uci_top_eco,setup_slack_ns,0.036932
uci_top_eco,synth_cells,33034
uci_top_eco,timed_endpoints,40686
uci_top_eco,wire_length_um,1.08091e+06
