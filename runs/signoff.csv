name,figure,value
almada_tsdf,bench_cycles,14382
almada_tsdf,bench_points_per_kcycle,583
almada_tsdf,bench_repeat_updates_per_kcycle,500
almada_tsdf,bench_workload_end_ns,65685
almada_tsdf,bench_workload_start_ns,45419
almada_tsdf,cell_area_um2,894035
almada_tsdf,core_area_um2,4.18801e+06
almada_tsdf,die_area_um2,4.38599e+06
almada_tsdf,excepted_endpoints,8
almada_tsdf,exceptions,7
almada_tsdf,hold_slack_ns,0.030807
almada_tsdf,max_delays_ns,24.999
almada_tsdf,period_ns,8.333
almada_tsdf,power_mw,91.3231
almada_tsdf,setup_slack_ns,0.904304
almada_tsdf,synth_cells,41541
almada_tsdf,timed_endpoints,39860
almada_tsdf,wire_length_um,3.33153e+06
almada_tsdf_140,bench_cycles,14382
almada_tsdf_140,bench_points_per_kcycle,583
almada_tsdf_140,bench_repeat_updates_per_kcycle,500
almada_tsdf_140,bench_workload_end_ns,56297
almada_tsdf_140,bench_workload_start_ns,38927
almada_tsdf_140,cell_area_um2,943421
almada_tsdf_140,core_area_um2,4.05229e+06
almada_tsdf_140,die_area_um2,4.24708e+06
almada_tsdf_140,excepted_endpoints,8
almada_tsdf_140,exceptions,7
almada_tsdf_140,hold_slack_ns,0.040932
almada_tsdf_140,max_delays_ns,21.426
almada_tsdf_140,period_ns,7.142
almada_tsdf_140,power_mw,83.4882
almada_tsdf_140,setup_slack_ns,0.386342
almada_tsdf_140,synth_cells,44329
almada_tsdf_140,timed_endpoints,41120
almada_tsdf_140,wire_length_um,3.64107e+06
almada_tsdf_140_b,bench_cycles,14382
almada_tsdf_140_b,bench_points_per_kcycle,583
almada_tsdf_140_b,bench_repeat_updates_per_kcycle,500
almada_tsdf_140_b,bench_workload_end_ns,56297
almada_tsdf_140_b,bench_workload_start_ns,38927
almada_tsdf_140_b,cell_area_um2,943421
almada_tsdf_140_b,core_area_um2,4.05229e+06
almada_tsdf_140_b,die_area_um2,4.24708e+06
almada_tsdf_140_b,eco_instances,0
almada_tsdf_140_b,excepted_endpoints,8
almada_tsdf_140_b,exceptions,7
almada_tsdf_140_b,hold_slack_ns,0.040934
almada_tsdf_140_b,max_delays_ns,21.426
almada_tsdf_140_b,period_ns,7.142
almada_tsdf_140_b,power_mw,83.242
almada_tsdf_140_b,setup_slack_ns,0.386346
almada_tsdf_140_b,synth_cells,44198
almada_tsdf_140_b,timed_endpoints,41120
almada_tsdf_140_b,wire_length_um,3.64324e+06
almada_tsdf_b,bench_cycles,14382
almada_tsdf_b,bench_points_per_kcycle,583
almada_tsdf_b,bench_repeat_updates_per_kcycle,500
almada_tsdf_b,bench_workload_end_ns,65685
almada_tsdf_b,bench_workload_start_ns,45419
almada_tsdf_b,cell_area_um2,894035
almada_tsdf_b,core_area_um2,4.18801e+06
almada_tsdf_b,die_area_um2,4.38599e+06
almada_tsdf_b,eco_instances,0
almada_tsdf_b,excepted_endpoints,8
almada_tsdf_b,exceptions,7
almada_tsdf_b,hold_slack_ns,0.030896
almada_tsdf_b,max_delays_ns,24.999
almada_tsdf_b,period_ns,8.333
almada_tsdf_b,power_mw,91.1866
almada_tsdf_b,setup_slack_ns,0.233511
almada_tsdf_b,synth_cells,42124
almada_tsdf_b,timed_endpoints,39860
almada_tsdf_b,wire_length_um,3.35727e+06
almada_tsdf_lp,bench_cycles,14382
almada_tsdf_lp,bench_points_per_kcycle,583
almada_tsdf_lp,bench_repeat_updates_per_kcycle,500
almada_tsdf_lp,bench_workload_end_ns,65685
almada_tsdf_lp,bench_workload_start_ns,45419
almada_tsdf_lp,cell_area_um2,922299
almada_tsdf_lp,core_area_um2,4.05229e+06
almada_tsdf_lp,die_area_um2,4.24708e+06
almada_tsdf_lp,excepted_endpoints,8
almada_tsdf_lp,exceptions,7
almada_tsdf_lp,hold_slack_ns,0.041384
almada_tsdf_lp,max_delays_ns,24.999
almada_tsdf_lp,period_ns,8.333
almada_tsdf_lp,power_mw,70.1067
almada_tsdf_lp,setup_slack_ns,1.29479
almada_tsdf_lp,synth_cells,42618
almada_tsdf_lp,timed_endpoints,41060
almada_tsdf_lp,wire_length_um,3.54975e+06
almada_tsdf_lp_b,bench_cycles,14382
almada_tsdf_lp_b,bench_points_per_kcycle,583
almada_tsdf_lp_b,bench_repeat_updates_per_kcycle,500
almada_tsdf_lp_b,bench_workload_end_ns,65685
almada_tsdf_lp_b,bench_workload_start_ns,45419
almada_tsdf_lp_b,cell_area_um2,922299
almada_tsdf_lp_b,core_area_um2,4.05229e+06
almada_tsdf_lp_b,die_area_um2,4.24708e+06
almada_tsdf_lp_b,eco_instances,0
almada_tsdf_lp_b,excepted_endpoints,8
almada_tsdf_lp_b,exceptions,7
almada_tsdf_lp_b,hold_slack_ns,0.040912
almada_tsdf_lp_b,max_delays_ns,24.999
almada_tsdf_lp_b,period_ns,8.333
almada_tsdf_lp_b,power_mw,69.924
almada_tsdf_lp_b,setup_slack_ns,0.462649
almada_tsdf_lp_b,synth_cells,42940
almada_tsdf_lp_b,timed_endpoints,41060
almada_tsdf_lp_b,wire_length_um,3.57569e+06
