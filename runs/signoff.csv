name,figure,value
grd_kernel,bench_cycles,9120
grd_kernel,bench_latency_2d_max,14
grd_kernel,bench_latency_2d_min,14
grd_kernel,bench_latency_3d_max,20
grd_kernel,bench_latency_3d_min,20
grd_kernel,bench_samples_per_cycle_2d,1
grd_kernel,bench_samples_per_cycle_3d,0.25
grd_kernel,cell_area_um2,1731.94
grd_kernel,core_area_um2,8727.47
grd_kernel,die_area_um2,8932.41
grd_kernel,excepted_endpoints,0
grd_kernel,exceptions,2
grd_kernel,hold_slack_ns,0.008475
grd_kernel,period_ns,0.943
grd_kernel,power_mw,25.568
grd_kernel,setup_slack_ns,0.030231
grd_kernel,synth_cells,9306
grd_kernel,timed_endpoints,10048
grd_kernel,wire_length_um,94175.6
grd_kernel_b1,bench_cycles,9109
grd_kernel_b1,bench_issue_gap_2d_max,6
grd_kernel_b1,bench_issue_gap_2d_min,6
grd_kernel_b1,bench_issue_gap_3d_max,9
grd_kernel_b1,bench_issue_gap_3d_min,9
grd_kernel_b1,bench_latency_2d_max,14
grd_kernel_b1,bench_latency_2d_min,14
grd_kernel_b1,bench_latency_3d_max,20
grd_kernel_b1,bench_latency_3d_min,20
grd_kernel_b1,bench_samples_per_cycle_2d,1
grd_kernel_b1,bench_samples_per_cycle_3d,0.25
grd_kernel_b1,cell_area_um2,1731.94
grd_kernel_b1,core_area_um2,8727.47
grd_kernel_b1,die_area_um2,8932.41
grd_kernel_b1,excepted_endpoints,0
grd_kernel_b1,exceptions,2
grd_kernel_b1,hold_slack_ns,0.008622
grd_kernel_b1,period_ns,0.943
grd_kernel_b1,power_mw,25.5712
grd_kernel_b1,setup_slack_ns,0.030236
grd_kernel_b1,synth_cells,9311
grd_kernel_b1,timed_endpoints,10050
grd_kernel_b1,wire_length_um,94457.4
grd_kernel_c0,bench_cycles,9314
grd_kernel_c0,bench_issue_gap_2d_max,6
grd_kernel_c0,bench_issue_gap_2d_min,6
grd_kernel_c0,bench_issue_gap_3d_max,9
grd_kernel_c0,bench_issue_gap_3d_min,9
grd_kernel_c0,bench_latency_2d_max,14
grd_kernel_c0,bench_latency_2d_min,14
grd_kernel_c0,bench_latency_3d_max,20
grd_kernel_c0,bench_latency_3d_min,20
grd_kernel_c0,bench_samples_per_cycle_2d,1
grd_kernel_c0,bench_samples_per_cycle_3d,0.25
grd_kernel_c0,cell_area_um2,1737.19
grd_kernel_c0,core_area_um2,8727.47
grd_kernel_c0,die_area_um2,8932.41
grd_kernel_c0,excepted_endpoints,0
grd_kernel_c0,exceptions,2
grd_kernel_c0,hold_slack_ns,0.010238
grd_kernel_c0,period_ns,0.892
grd_kernel_c0,power_mw,26.9725
grd_kernel_c0,setup_slack_ns,0.045104
grd_kernel_c0,synth_cells,9643
grd_kernel_c0,timed_endpoints,10052
grd_kernel_c0,wire_length_um,92327.7
grd_kernel_d0,bench_cycles,9314
grd_kernel_d0,bench_issue_gap_2d_max,6
grd_kernel_d0,bench_issue_gap_2d_min,6
grd_kernel_d0,bench_issue_gap_3d_max,9
grd_kernel_d0,bench_issue_gap_3d_min,9
grd_kernel_d0,bench_latency_2d_max,14
grd_kernel_d0,bench_latency_2d_min,14
grd_kernel_d0,bench_latency_3d_max,20
grd_kernel_d0,bench_latency_3d_min,20
grd_kernel_d0,bench_samples_per_cycle_2d,1
grd_kernel_d0,bench_samples_per_cycle_3d,0.25
grd_kernel_d0,cell_area_um2,1756.03
grd_kernel_d0,core_area_um2,8727.47
grd_kernel_d0,die_area_um2,8932.41
grd_kernel_d0,excepted_endpoints,0
grd_kernel_d0,exceptions,2
grd_kernel_d0,hold_slack_ns,0.009007
grd_kernel_d0,period_ns,0.892
grd_kernel_d0,power_mw,18.3764
grd_kernel_d0,setup_slack_ns,0.037095
grd_kernel_d0,synth_cells,9299
grd_kernel_d0,timed_endpoints,10060
grd_kernel_d0,wire_length_um,92315.1
grd_kernel_e0,bench_cycles,9314
grd_kernel_e0,bench_issue_gap_2d_max,6
grd_kernel_e0,bench_issue_gap_2d_min,6
grd_kernel_e0,bench_issue_gap_3d_max,9
grd_kernel_e0,bench_issue_gap_3d_min,9
grd_kernel_e0,bench_latency_2d_max,14
grd_kernel_e0,bench_latency_2d_min,14
grd_kernel_e0,bench_latency_3d_max,20
grd_kernel_e0,bench_latency_3d_min,20
grd_kernel_e0,bench_samples_per_cycle_2d,1
grd_kernel_e0,bench_samples_per_cycle_3d,0.25
grd_kernel_e0,cell_area_um2,1725.88
grd_kernel_e0,core_area_um2,7928.55
grd_kernel_e0,die_area_um2,8123.57
grd_kernel_e0,excepted_endpoints,0
grd_kernel_e0,exceptions,2
grd_kernel_e0,hold_slack_ns,0.004507
grd_kernel_e0,period_ns,0.892
grd_kernel_e0,power_mw,18.3425
grd_kernel_e0,setup_slack_ns,0.041931
grd_kernel_e0,synth_cells,9299
grd_kernel_e0,timed_endpoints,10054
grd_kernel_e0,wire_length_um,99542.3
grd_kernel_e1,bench_cycles,9314
grd_kernel_e1,bench_issue_gap_2d_max,6
grd_kernel_e1,bench_issue_gap_2d_min,6
grd_kernel_e1,bench_issue_gap_3d_max,9
grd_kernel_e1,bench_issue_gap_3d_min,9
grd_kernel_e1,bench_latency_2d_max,14
grd_kernel_e1,bench_latency_2d_min,14
grd_kernel_e1,bench_latency_3d_max,20
grd_kernel_e1,bench_latency_3d_min,20
grd_kernel_e1,bench_samples_per_cycle_2d,1
grd_kernel_e1,bench_samples_per_cycle_3d,0.25
grd_kernel_e1,cell_area_um2,1725.88
grd_kernel_e1,core_area_um2,7928.55
grd_kernel_e1,die_area_um2,8123.57
grd_kernel_e1,excepted_endpoints,0
grd_kernel_e1,exceptions,2
grd_kernel_e1,hold_slack_ns,0.005354
grd_kernel_e1,period_ns,0.892
grd_kernel_e1,power_mw,18.3437
grd_kernel_e1,setup_slack_ns,0.025852
grd_kernel_e1,synth_cells,9268
grd_kernel_e1,timed_endpoints,10058
grd_kernel_e1,wire_length_um,99865.8
grd_kernel_f0,bench_cycles,9536
grd_kernel_f0,bench_issue_gap_2d_max,6
grd_kernel_f0,bench_issue_gap_2d_min,6
grd_kernel_f0,bench_issue_gap_3d_max,9
grd_kernel_f0,bench_issue_gap_3d_min,9
grd_kernel_f0,bench_latency_2d_max,14
grd_kernel_f0,bench_latency_2d_min,14
grd_kernel_f0,bench_latency_3d_max,20
grd_kernel_f0,bench_latency_3d_min,20
grd_kernel_f0,bench_samples_per_cycle_2d,1
grd_kernel_f0,bench_samples_per_cycle_3d,0.25
grd_kernel_f0,cell_area_um2,1707.16
grd_kernel_f0,core_area_um2,7928.55
grd_kernel_f0,die_area_um2,8123.57
grd_kernel_f0,excepted_endpoints,0
grd_kernel_f0,exceptions,2
grd_kernel_f0,hold_slack_ns,0.006164
grd_kernel_f0,period_ns,0.892
grd_kernel_f0,power_mw,18.1632
grd_kernel_f0,setup_slack_ns,0.03248
grd_kernel_f0,synth_cells,9268
grd_kernel_f0,timed_endpoints,10062
grd_kernel_f0,wire_length_um,92641.5
grd_slice,bench_cycles,9120
grd_slice,bench_latency_2d_max,14
grd_slice,bench_latency_2d_min,14
grd_slice,bench_latency_3d_max,20
grd_slice,bench_latency_3d_min,20
grd_slice,bench_samples_per_cycle_2d,1
grd_slice,bench_samples_per_cycle_3d,0.25
grd_slice,cell_area_um2,1518.07
grd_slice,core_area_um2,7601.72
grd_slice,die_area_um2,7795.34
grd_slice,excepted_endpoints,0
grd_slice,exceptions,2
grd_slice,hold_slack_ns,0.002047
grd_slice,period_ns,0.943
grd_slice,power_mw,44.285
grd_slice,setup_slack_ns,0.044101
grd_slice,synth_cells,8995
grd_slice,timed_endpoints,5698
grd_slice,wire_length_um,65793.4
grd_slice_c0,bench_cycles,9314
grd_slice_c0,bench_issue_gap_2d_max,6
grd_slice_c0,bench_issue_gap_2d_min,6
grd_slice_c0,bench_issue_gap_3d_max,9
grd_slice_c0,bench_issue_gap_3d_min,9
grd_slice_c0,bench_latency_2d_max,14
grd_slice_c0,bench_latency_2d_min,14
grd_slice_c0,bench_latency_3d_max,20
grd_slice_c0,bench_latency_3d_min,20
grd_slice_c0,bench_samples_per_cycle_2d,1
grd_slice_c0,bench_samples_per_cycle_3d,0.25
grd_slice_c0,cell_area_um2,1559.61
grd_slice_c0,core_area_um2,7601.72
grd_slice_c0,die_area_um2,7795.34
grd_slice_c0,excepted_endpoints,0
grd_slice_c0,exceptions,2
grd_slice_c0,hold_slack_ns,0.010264
grd_slice_c0,period_ns,0.892
grd_slice_c0,power_mw,46.7646
grd_slice_c0,setup_slack_ns,0.041493
grd_slice_c0,synth_cells,9062
grd_slice_c0,timed_endpoints,5698
grd_slice_c0,wire_length_um,65753.5
grd_slice_d0,bench_cycles,9314
grd_slice_d0,bench_issue_gap_2d_max,6
grd_slice_d0,bench_issue_gap_2d_min,6
grd_slice_d0,bench_issue_gap_3d_max,9
grd_slice_d0,bench_issue_gap_3d_min,9
grd_slice_d0,bench_latency_2d_max,14
grd_slice_d0,bench_latency_2d_min,14
grd_slice_d0,bench_latency_3d_max,20
grd_slice_d0,bench_latency_3d_min,20
grd_slice_d0,bench_samples_per_cycle_2d,1
grd_slice_d0,bench_samples_per_cycle_3d,0.25
grd_slice_d0,cell_area_um2,1525.8
grd_slice_d0,core_area_um2,7601.72
grd_slice_d0,die_area_um2,7795.34
grd_slice_d0,excepted_endpoints,0
grd_slice_d0,exceptions,2
grd_slice_d0,hold_slack_ns,0.01084
grd_slice_d0,period_ns,0.892
grd_slice_d0,power_mw,29.1611
grd_slice_d0,setup_slack_ns,0.037637
grd_slice_d0,synth_cells,9022
grd_slice_d0,timed_endpoints,5714
grd_slice_d0,wire_length_um,65391.2
grd_slice_e0,bench_cycles,9314
grd_slice_e0,bench_issue_gap_2d_max,6
grd_slice_e0,bench_issue_gap_2d_min,6
grd_slice_e0,bench_issue_gap_3d_max,9
grd_slice_e0,bench_issue_gap_3d_min,9
grd_slice_e0,bench_latency_2d_max,14
grd_slice_e0,bench_latency_2d_min,14
grd_slice_e0,bench_latency_3d_max,20
grd_slice_e0,bench_latency_3d_min,20
grd_slice_e0,bench_samples_per_cycle_2d,1
grd_slice_e0,bench_samples_per_cycle_3d,0.25
grd_slice_e0,cell_area_um2,1549.62
grd_slice_e0,core_area_um2,6352.65
grd_slice_e0,die_area_um2,6530.82
grd_slice_e0,excepted_endpoints,0
grd_slice_e0,exceptions,2
grd_slice_e0,hold_slack_ns,0.006962
grd_slice_e0,period_ns,0.892
grd_slice_e0,power_mw,29.2009
grd_slice_e0,setup_slack_ns,0.037506
grd_slice_e0,synth_cells,9022
grd_slice_e0,timed_endpoints,5722
grd_slice_e0,wire_length_um,70266.9
grd_slice_f0,bench_cycles,9536
grd_slice_f0,bench_issue_gap_2d_max,6
grd_slice_f0,bench_issue_gap_2d_min,6
grd_slice_f0,bench_issue_gap_3d_max,9
grd_slice_f0,bench_issue_gap_3d_min,9
grd_slice_f0,bench_latency_2d_max,14
grd_slice_f0,bench_latency_2d_min,14
grd_slice_f0,bench_latency_3d_max,20
grd_slice_f0,bench_latency_3d_min,20
grd_slice_f0,bench_samples_per_cycle_2d,1
grd_slice_f0,bench_samples_per_cycle_3d,0.25
grd_slice_f0,cell_area_um2,1547.19
grd_slice_f0,core_area_um2,6625.3
grd_slice_f0,die_area_um2,6806.38
grd_slice_f0,excepted_endpoints,0
grd_slice_f0,exceptions,2
grd_slice_f0,hold_slack_ns,0.006239
grd_slice_f0,period_ns,0.892
grd_slice_f0,power_mw,30.6424
grd_slice_f0,setup_slack_ns,0.039711
grd_slice_f0,synth_cells,9204
grd_slice_f0,timed_endpoints,5816
grd_slice_f0,wire_length_um,68476.4
grd_top,bench_cycles,9120
grd_top,bench_latency_2d_max,14
grd_top,bench_latency_2d_min,14
grd_top,bench_latency_3d_max,20
grd_top,bench_latency_3d_min,20
grd_top,bench_samples_per_cycle_2d,1
grd_top,bench_samples_per_cycle_3d,0.25
grd_top,cell_area_um2,941.693
grd_top,core_area_um2,46968
grd_top,die_area_um2,47514.8
grd_top,excepted_endpoints,320
grd_top,exceptions,14
grd_top,hold_slack_ns,0.004847
grd_top,latency_spread,0
grd_top,max_delays_ns,10.943
grd_top,period_ns,0.943
grd_top,power_mw,206.012
grd_top,setup_slack_ns,0.077587
grd_top,synth_cells,4266
grd_top,timed_endpoints,4990
grd_top,wire_length_um,114133
grd_top_b1,bench_cycles,9109
grd_top_b1,bench_issue_gap_2d_max,6
grd_top_b1,bench_issue_gap_2d_min,6
grd_top_b1,bench_issue_gap_3d_max,9
grd_top_b1,bench_issue_gap_3d_min,9
grd_top_b1,bench_latency_2d_max,14
grd_top_b1,bench_latency_2d_min,14
grd_top_b1,bench_latency_3d_max,20
grd_top_b1,bench_latency_3d_min,20
grd_top_b1,bench_samples_per_cycle_2d,1
grd_top_b1,bench_samples_per_cycle_3d,0.25
grd_top_b1,cell_area_um2,941.693
grd_top_b1,core_area_um2,46968
grd_top_b1,die_area_um2,47514.8
grd_top_b1,excepted_endpoints,320
grd_top_b1,exceptions,14
grd_top_b1,hold_slack_ns,0.004847
grd_top_b1,latency_spread,0
grd_top_b1,max_delays_ns,10.943
grd_top_b1,period_ns,0.943
grd_top_b1,power_mw,206.015
grd_top_b1,setup_slack_ns,0.077587
grd_top_b1,synth_cells,4266
grd_top_b1,timed_endpoints,4990
grd_top_b1,wire_length_um,114133
grd_top_c0,bench_cycles,9314
grd_top_c0,bench_issue_gap_2d_max,6
grd_top_c0,bench_issue_gap_2d_min,6
grd_top_c0,bench_issue_gap_3d_max,9
grd_top_c0,bench_issue_gap_3d_min,9
grd_top_c0,bench_latency_2d_max,14
grd_top_c0,bench_latency_2d_min,14
grd_top_c0,bench_latency_3d_max,20
grd_top_c0,bench_latency_3d_min,20
grd_top_c0,bench_samples_per_cycle_2d,1
grd_top_c0,bench_samples_per_cycle_3d,0.25
grd_top_c0,cell_area_um2,947.073
grd_top_c0,core_area_um2,46968
grd_top_c0,die_area_um2,47514.8
grd_top_c0,excepted_endpoints,320
grd_top_c0,exceptions,14
grd_top_c0,hold_slack_ns,0.00631
grd_top_c0,latency_spread,0
grd_top_c0,max_delays_ns,10.892
grd_top_c0,period_ns,0.892
grd_top_c0,power_mw,217.52
grd_top_c0,setup_slack_ns,0.057938
grd_top_c0,synth_cells,4289
grd_top_c0,timed_endpoints,4990
grd_top_c0,wire_length_um,115198
grd_top_d0,bench_cycles,9314
grd_top_d0,bench_issue_gap_2d_max,6
grd_top_d0,bench_issue_gap_2d_min,6
grd_top_d0,bench_issue_gap_3d_max,9
grd_top_d0,bench_issue_gap_3d_min,9
grd_top_d0,bench_latency_2d_max,14
grd_top_d0,bench_latency_2d_min,14
grd_top_d0,bench_latency_3d_max,20
grd_top_d0,bench_latency_3d_min,20
grd_top_d0,bench_samples_per_cycle_2d,1
grd_top_d0,bench_samples_per_cycle_3d,0.25
grd_top_d0,cell_area_um2,935.147
grd_top_d0,core_area_um2,46968
grd_top_d0,die_area_um2,47514.8
grd_top_d0,excepted_endpoints,320
grd_top_d0,exceptions,14
grd_top_d0,hold_slack_ns,0.004488
grd_top_d0,latency_spread,0
grd_top_d0,max_delays_ns,10.892
grd_top_d0,period_ns,0.892
grd_top_d0,power_mw,138.271
grd_top_d0,setup_slack_ns,0.072959
grd_top_d0,synth_cells,4265
grd_top_d0,timed_endpoints,4990
grd_top_d0,wire_length_um,116973
grd_top_e0,bench_cycles,9314
grd_top_e0,bench_issue_gap_2d_max,6
grd_top_e0,bench_issue_gap_2d_min,6
grd_top_e0,bench_issue_gap_3d_max,9
grd_top_e0,bench_issue_gap_3d_min,9
grd_top_e0,bench_latency_2d_max,14
grd_top_e0,bench_latency_2d_min,14
grd_top_e0,bench_latency_3d_max,20
grd_top_e0,bench_latency_3d_min,20
grd_top_e0,bench_samples_per_cycle_2d,1
grd_top_e0,bench_samples_per_cycle_3d,0.25
grd_top_e0,cell_area_um2,979.062
grd_top_e0,core_area_um2,40494
grd_top_e0,die_area_um2,40996.6
grd_top_e0,excepted_endpoints,320
grd_top_e0,exceptions,14
grd_top_e0,hold_slack_ns,0.006816
grd_top_e0,latency_spread,0
grd_top_e0,max_delays_ns,10.892
grd_top_e0,period_ns,0.892
grd_top_e0,power_mw,138.588
grd_top_e0,setup_slack_ns,0.070935
grd_top_e0,synth_cells,4275
grd_top_e0,timed_endpoints,4994
grd_top_e0,wire_length_um,121968
grd_top_e1,bench_cycles,9314
grd_top_e1,bench_issue_gap_2d_max,6
grd_top_e1,bench_issue_gap_2d_min,6
grd_top_e1,bench_issue_gap_3d_max,9
grd_top_e1,bench_issue_gap_3d_min,9
grd_top_e1,bench_latency_2d_max,14
grd_top_e1,bench_latency_2d_min,14
grd_top_e1,bench_latency_3d_max,20
grd_top_e1,bench_latency_3d_min,20
grd_top_e1,bench_samples_per_cycle_2d,1
grd_top_e1,bench_samples_per_cycle_3d,0.25
grd_top_e1,cell_area_um2,979.062
grd_top_e1,core_area_um2,40494
grd_top_e1,die_area_um2,40996.6
grd_top_e1,excepted_endpoints,320
grd_top_e1,exceptions,14
grd_top_e1,hold_slack_ns,0.006804
grd_top_e1,latency_spread,0
grd_top_e1,max_delays_ns,10.892
grd_top_e1,period_ns,0.892
grd_top_e1,power_mw,138.597
grd_top_e1,setup_slack_ns,0.058415
grd_top_e1,synth_cells,4318
grd_top_e1,timed_endpoints,5000
grd_top_e1,wire_length_um,123675
grd_top_f0,bench_cycles,9536
grd_top_f0,bench_issue_gap_2d_max,6
grd_top_f0,bench_issue_gap_2d_min,6
grd_top_f0,bench_issue_gap_3d_max,9
grd_top_f0,bench_issue_gap_3d_min,9
grd_top_f0,bench_latency_2d_max,14
grd_top_f0,bench_latency_2d_min,14
grd_top_f0,bench_latency_3d_max,20
grd_top_f0,bench_latency_3d_min,20
grd_top_f0,bench_samples_per_cycle_2d,1
grd_top_f0,bench_samples_per_cycle_3d,0.25
grd_top_f0,cell_area_um2,1019.97
grd_top_f0,core_area_um2,41744.5
grd_top_f0,die_area_um2,42258.7
grd_top_f0,excepted_endpoints,320
grd_top_f0,exceptions,14
grd_top_f0,hold_slack_ns,0.005829
grd_top_f0,latency_spread,0
grd_top_f0,max_delays_ns,10.892
grd_top_f0,period_ns,0.892
grd_top_f0,power_mw,144.221
grd_top_f0,setup_slack_ns,0.045907
grd_top_f0,synth_cells,4578
grd_top_f0,timed_endpoints,5296
grd_top_f0,wire_length_um,123574
