name,figure,value
herbarium_dqp,bench_first_line_cycles,7
herbarium_dqp,bench_mbist_cycles,5136
herbarium_dqp,bench_sustained_events_per_kcycle,1000
herbarium_dqp,bench_sustained_lines_per_kcycle,599
herbarium_dqp,bench_workload_window_end_ns,15780
herbarium_dqp,bench_workload_window_start_ns,5780
herbarium_dqp,cell_area_um2,9580.08
herbarium_dqp,core_area_um2,41833.1
herbarium_dqp,die_area_um2,43667.8
herbarium_dqp,excepted_endpoints,9084
herbarium_dqp,exceptions,11
herbarium_dqp,hold_slack_ns,0.015682
herbarium_dqp,max_delays_ns,13
herbarium_dqp,period_ns,1
herbarium_dqp,power_mw,114.723
herbarium_dqp,setup_slack_ns,0.044693
herbarium_dqp,synth_cells,60796
herbarium_dqp,timed_endpoints,65201
herbarium_dqp,wire_length_um,793696
herbarium_dqp_1g1,bench_first_line_cycles,7
herbarium_dqp_1g1,bench_mbist_cycles,5136
herbarium_dqp_1g1,bench_sustained_events_per_kcycle,1000
herbarium_dqp_1g1,bench_sustained_lines_per_kcycle,641
herbarium_dqp_1g1,bench_workload_window_end_ns,14344
herbarium_dqp_1g1,bench_workload_window_start_ns,5254
herbarium_dqp_1g1,cell_area_um2,9690.09
herbarium_dqp_1g1,core_area_um2,41833.1
herbarium_dqp_1g1,die_area_um2,43667.8
herbarium_dqp_1g1,excepted_endpoints,8714
herbarium_dqp_1g1,exceptions,11
herbarium_dqp_1g1,hold_slack_ns,0.011128
herbarium_dqp_1g1,max_delays_ns,12.727
herbarium_dqp_1g1,period_ns,0.909
herbarium_dqp_1g1,power_mw,125.011
herbarium_dqp_1g1,setup_slack_ns,0.041769
herbarium_dqp_1g1,synth_cells,61106
herbarium_dqp_1g1,timed_endpoints,63834
herbarium_dqp_1g1,wire_length_um,807658
herbarium_dqp_1g1_eco2,bench_first_line_cycles,7
herbarium_dqp_1g1_eco2,bench_mbist_cycles,5136
herbarium_dqp_1g1_eco2,bench_sustained_events_per_kcycle,1000
herbarium_dqp_1g1_eco2,bench_sustained_lines_per_kcycle,599
herbarium_dqp_1g1_eco2,bench_workload_window_end_ns,14344
herbarium_dqp_1g1_eco2,bench_workload_window_start_ns,5254
herbarium_dqp_1g1_eco2,cell_area_um2,9749.49
herbarium_dqp_1g1_eco2,core_area_um2,41833.1
herbarium_dqp_1g1_eco2,die_area_um2,43667.8
herbarium_dqp_1g1_eco2,excepted_endpoints,9084
herbarium_dqp_1g1_eco2,exceptions,11
herbarium_dqp_1g1_eco2,hold_slack_ns,0.0153
herbarium_dqp_1g1_eco2,max_delays_ns,12.727
herbarium_dqp_1g1_eco2,period_ns,0.909
herbarium_dqp_1g1_eco2,power_mw,126.19
herbarium_dqp_1g1_eco2,setup_slack_ns,0.023521
herbarium_dqp_1g1_eco2,synth_cells,61429
herbarium_dqp_1g1_eco2,timed_endpoints,63888
herbarium_dqp_1g1_eco2,wire_length_um,816022
herbarium_dqp_1g1_vt,bench_first_line_cycles,7
herbarium_dqp_1g1_vt,bench_mbist_cycles,5136
herbarium_dqp_1g1_vt,bench_sustained_events_per_kcycle,1000
herbarium_dqp_1g1_vt,bench_sustained_lines_per_kcycle,599
herbarium_dqp_1g1_vt,bench_workload_window_end_ns,14344
herbarium_dqp_1g1_vt,bench_workload_window_start_ns,5254
herbarium_dqp_1g1_vt,cell_area_um2,9749.49
herbarium_dqp_1g1_vt,core_area_um2,41833.1
herbarium_dqp_1g1_vt,die_area_um2,43667.8
herbarium_dqp_1g1_vt,excepted_endpoints,9084
herbarium_dqp_1g1_vt,exceptions,11
herbarium_dqp_1g1_vt,hold_slack_ns,0.016055
herbarium_dqp_1g1_vt,max_delays_ns,12.727
herbarium_dqp_1g1_vt,period_ns,0.909
herbarium_dqp_1g1_vt,power_mw,125.854
herbarium_dqp_1g1_vt,setup_slack_ns,0.011015
herbarium_dqp_1g1_vt,synth_cells,61429
herbarium_dqp_1g1_vt,timed_endpoints,63888
herbarium_dqp_1g1_vt,wire_length_um,816022
herbarium_dqp_eco1,bench_first_line_cycles,7
herbarium_dqp_eco1,bench_mbist_cycles,5136
herbarium_dqp_eco1,bench_sustained_events_per_kcycle,1000
herbarium_dqp_eco1,bench_sustained_lines_per_kcycle,599
herbarium_dqp_eco1,bench_workload_window_end_ns,15780
herbarium_dqp_eco1,bench_workload_window_start_ns,5780
herbarium_dqp_eco1,cell_area_um2,9582.91
herbarium_dqp_eco1,core_area_um2,41833.1
herbarium_dqp_eco1,die_area_um2,43667.8
herbarium_dqp_eco1,excepted_endpoints,9084
herbarium_dqp_eco1,exceptions,11
herbarium_dqp_eco1,hold_slack_ns,0.01571
herbarium_dqp_eco1,max_delays_ns,13
herbarium_dqp_eco1,period_ns,1
herbarium_dqp_eco1,power_mw,114.724
herbarium_dqp_eco1,setup_slack_ns,0.043736
herbarium_dqp_eco1,synth_cells,59397
herbarium_dqp_eco1,timed_endpoints,63888
herbarium_dqp_eco1,wire_length_um,794287
