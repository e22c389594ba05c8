name,figure,value
fft_lane,bench_cube_gap_cycles,1279
fft_lane,bench_cube_range_bin_cycles,1024
fft_lane,bench_drain_cycles,536
fft_lane,bench_dummy_frames,1
fft_lane,bench_range_bin_cycles,1024
fft_lane,cell_area_um2,6597.54
fft_lane,core_area_um2,16250.3
fft_lane,die_area_um2,16838.9
fft_lane,excepted_endpoints,8
fft_lane,exceptions,4
fft_lane,hold_slack_ns,0.006414
fft_lane,period_ns,0.943
fft_lane,power_mw,50.8294
fft_lane,setup_slack_ns,0.019012
fft_lane,synth_cells,48493
fft_lane,timed_endpoints,19560
fft_lane,wire_length_um,251514
fft_lane_b0,bench_cube_gap_cycles,1279
fft_lane_b0,bench_cube_range_bin_cycles,1024
fft_lane_b0,bench_drain_cycles,536
fft_lane_b0,bench_dummy_frames,1
fft_lane_b0,bench_range_bin_cycles,1024
fft_lane_b0,cell_area_um2,6613.4
fft_lane_b0,core_area_um2,16250.3
fft_lane_b0,die_area_um2,16838.9
fft_lane_b0,excepted_endpoints,8
fft_lane_b0,exceptions,4
fft_lane_b0,hold_slack_ns,0.005957
fft_lane_b0,moved_fraction,0
fft_lane_b0,period_ns,0.943
fft_lane_b0,power_mw,50.7705
fft_lane_b0,setup_slack_ns,0.019131
fft_lane_b0,synth_cells,48897
fft_lane_b0,timed_endpoints,19560
fft_lane_b0,wire_length_um,252415
fft_lane_c0,bench_cube_gap_cycles,1279
fft_lane_c0,bench_cube_range_bin_cycles,1024
fft_lane_c0,bench_drain_cycles,536
fft_lane_c0,bench_dummy_frames,1
fft_lane_c0,bench_range_bin_cycles,1024
fft_lane_c0,cell_area_um2,5789.67
fft_lane_c0,core_area_um2,14416.5
fft_lane_c0,die_area_um2,14971
fft_lane_c0,excepted_endpoints,8
fft_lane_c0,exceptions,4
fft_lane_c0,hold_slack_ns,0.01
fft_lane_c0,period_ns,0.943
fft_lane_c0,power_mw,48.2607
fft_lane_c0,setup_slack_ns,0.021473
fft_lane_c0,synth_cells,41220
fft_lane_c0,timed_endpoints,18248
fft_lane_c0,wire_length_um,212355
fft_lane_d0,bench_cube_gap_cycles,1279
fft_lane_d0,bench_cube_range_bin_cycles,1024
fft_lane_d0,bench_drain_cycles,536
fft_lane_d0,bench_dummy_frames,1
fft_lane_d0,bench_range_bin_cycles,1024
fft_lane_d0,cell_area_um2,5200.09
fft_lane_d0,core_area_um2,12978
fft_lane_d0,die_area_um2,13504.3
fft_lane_d0,excepted_endpoints,8
fft_lane_d0,exceptions,4
fft_lane_d0,hold_slack_ns,0.008441
fft_lane_d0,period_ns,0.943
fft_lane_d0,power_mw,46.2566
fft_lane_d0,setup_slack_ns,0.018693
fft_lane_d0,synth_cells,34713
fft_lane_d0,timed_endpoints,18248
fft_lane_d0,wire_length_um,184926
fft_top,bench_cube_gap_cycles,1279
fft_top,bench_cube_range_bin_cycles,1024
fft_top,bench_drain_cycles,536
fft_top,bench_dummy_frames,1
fft_top,bench_range_bin_cycles,1024
fft_top,cell_area_um2,3886.09
fft_top,core_area_um2,122479
fft_top,die_area_um2,124015
fft_top,excepted_endpoints,672
fft_top,exceptions,10
fft_top,hold_slack_ns,0.001315
fft_top,max_delays_ns,0.943
fft_top,period_ns,0.943
fft_top,power_mw,262.441
fft_top,setup_slack_ns,0.008644
fft_top,synth_cells,22189
fft_top,timed_endpoints,19518
fft_top,wire_length_um,232214
fft_top_b0,bench_cube_gap_cycles,1279
fft_top_b0,bench_cube_range_bin_cycles,1024
fft_top_b0,bench_drain_cycles,536
fft_top_b0,bench_dummy_frames,1
fft_top_b0,bench_range_bin_cycles,1024
fft_top_b0,cell_area_um2,3881.81
fft_top_b0,core_area_um2,122479
fft_top_b0,die_area_um2,124015
fft_top_b0,excepted_endpoints,672
fft_top_b0,exceptions,10
fft_top_b0,hold_slack_ns,0.000934
fft_top_b0,max_delays_ns,0.943
fft_top_b0,moved_share,0
fft_top_b0,period_ns,0.943
fft_top_b0,power_mw,262.173
fft_top_b0,setup_slack_ns,0.008786
fft_top_b0,synth_cells,22470
fft_top_b0,timed_endpoints,19516
fft_top_b0,wire_length_um,233397
fft_top_c0,bench_cube_gap_cycles,1279
fft_top_c0,bench_cube_range_bin_cycles,1024
fft_top_c0,bench_drain_cycles,536
fft_top_c0,bench_dummy_frames,1
fft_top_c0,bench_range_bin_cycles,1024
fft_top_c0,cell_area_um2,3800.09
fft_top_c0,core_area_um2,110426
fft_top_c0,die_area_um2,111884
fft_top_c0,excepted_endpoints,672
fft_top_c0,exceptions,10
fft_top_c0,hold_slack_ns,0.004654
fft_top_c0,max_delays_ns,0.943
fft_top_c0,period_ns,0.943
fft_top_c0,power_mw,252.137
fft_top_c0,setup_slack_ns,0.005818
fft_top_c0,synth_cells,22470
fft_top_c0,timed_endpoints,19498
fft_top_c0,wire_length_um,230797
fft_top_d0,bench_cube_gap_cycles,1279
fft_top_d0,bench_cube_range_bin_cycles,1024
fft_top_d0,bench_drain_cycles,536
fft_top_d0,bench_dummy_frames,1
fft_top_d0,bench_range_bin_cycles,1024
fft_top_d0,cell_area_um2,3427.26
fft_top_d0,core_area_um2,100946
fft_top_d0,die_area_um2,102340
fft_top_d0,excepted_endpoints,672
fft_top_d0,exceptions,10
fft_top_d0,hold_slack_ns,0.006097
fft_top_d0,max_delays_ns,0.943
fft_top_d0,period_ns,0.943
fft_top_d0,power_mw,243.562
fft_top_d0,setup_slack_ns,0.01274
fft_top_d0,synth_cells,18453
fft_top_d0,timed_endpoints,19502
fft_top_d0,wire_length_um,197948
