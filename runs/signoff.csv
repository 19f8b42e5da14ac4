name,figure,value
copy_seq,bench_large_read_lpc,1
copy_seq,bench_large_write_lpc,1
copy_seq,bench_release_latency,6
copy_seq,bench_slots,6
copy_seq,bench_small_lpc,0.3288
copy_seq,cell_area_um2,29669.7
copy_seq,core_area_um2,56649.5
copy_seq,die_area_um2,58768.6
copy_seq,excepted_endpoints,916
copy_seq,exceptions,16
copy_seq,hold_slack_ns,0.008538
copy_seq,max_delays_ns,0.8
copy_seq,period_ns,0.86956
copy_seq,power_mw,192.416
copy_seq,setup_slack_ns,0.013725
copy_seq,small_copy_rate_vs_target,1.7536
copy_seq,synth_cells,111778
copy_seq,timed_endpoints,162554
copy_seq,wire_length_um,1.31671e+06
