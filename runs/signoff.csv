name,figure,value
ciu_directory,bench_header_to_command_cycles,13
ciu_directory,bench_lane_lines_per_kcycle,990
ciu_directory,bench_shared_lines_per_kcycle,554
ciu_directory,bench_window_start_ns,4674
ciu_directory,bench_window_stop_ns,7174
ciu_directory,cell_area_um2,5564.65
ciu_directory,core_area_um2,14348.2
ciu_directory,die_area_um2,15020
ciu_directory,excepted_endpoints,0
ciu_directory,exceptions,2
ciu_directory,hold_slack_ns,0.014373
ciu_directory,period_ns,1
ciu_directory,power_mw,35.8402
ciu_directory,setup_slack_ns,0.039287
ciu_directory,synth_cells,30288
ciu_directory,timed_endpoints,32894
ciu_directory,wire_length_um,301336
ciu_directory_1g04,bench_header_to_command_cycles,13
ciu_directory_1g04,bench_lane_lines_per_kcycle,990
ciu_directory_1g04,bench_shared_lines_per_kcycle,554
ciu_directory_1g04,bench_window_start_ns,4674
ciu_directory_1g04,bench_window_stop_ns,7174
ciu_directory_1g04,cell_area_um2,5564.65
ciu_directory_1g04,core_area_um2,14348.2
ciu_directory_1g04,die_area_um2,15020
ciu_directory_1g04,eco_cells_pct,0
ciu_directory_1g04,excepted_endpoints,0
ciu_directory_1g04,exceptions,2
ciu_directory_1g04,hold_slack_ns,0.014373
ciu_directory_1g04,period_ns,0.9615
ciu_directory_1g04,power_mw,36.384
ciu_directory_1g04,setup_slack_ns,0.015342
ciu_directory_1g04,synth_cells,30288
ciu_directory_1g04,timed_endpoints,32894
ciu_directory_1g04,wire_length_um,301336
ciu_directory_r14,bench_header_to_command_cycles,13
ciu_directory_r14,bench_lane_lines_per_kcycle,990
ciu_directory_r14,bench_shared_lines_per_kcycle,554
ciu_directory_r14,bench_window_start_ns,4674
ciu_directory_r14,bench_window_stop_ns,7174
ciu_directory_r14,cell_area_um2,5636.58
ciu_directory_r14,core_area_um2,14348.2
ciu_directory_r14,die_area_um2,15020
ciu_directory_r14,excepted_endpoints,0
ciu_directory_r14,exceptions,2
ciu_directory_r14,hold_slack_ns,0.014354
ciu_directory_r14,period_ns,1
ciu_directory_r14,power_mw,35.8361
ciu_directory_r14,setup_slack_ns,0.039308
ciu_directory_r14,synth_cells,30517
ciu_directory_r14,timed_endpoints,32898
ciu_directory_r14,wire_length_um,301878
ciu_directory_r14_1g04,bench_header_to_command_cycles,13
ciu_directory_r14_1g04,bench_lane_lines_per_kcycle,990
ciu_directory_r14_1g04,bench_shared_lines_per_kcycle,554
ciu_directory_r14_1g04,bench_window_start_ns,4674
ciu_directory_r14_1g04,bench_window_stop_ns,7174
ciu_directory_r14_1g04,cell_area_um2,5636.58
ciu_directory_r14_1g04,core_area_um2,14348.2
ciu_directory_r14_1g04,die_area_um2,15020
ciu_directory_r14_1g04,excepted_endpoints,0
ciu_directory_r14_1g04,exceptions,2
ciu_directory_r14_1g04,hold_slack_ns,0.014372
ciu_directory_r14_1g04,period_ns,0.9615
ciu_directory_r14_1g04,power_mw,36.3791
ciu_directory_r14_1g04,setup_slack_ns,0.01527
ciu_directory_r14_1g04,synth_cells,30517
ciu_directory_r14_1g04,timed_endpoints,32898
ciu_directory_r14_1g04,wire_length_um,301879
ciu_directory_r15,bench_header_to_command_cycles,13
ciu_directory_r15,bench_lane_lines_per_kcycle,992
ciu_directory_r15,bench_shared_lines_per_kcycle,554
ciu_directory_r15,bench_window_start_ns,4674
ciu_directory_r15,bench_window_stop_ns,7174
ciu_directory_r15,cell_area_um2,6063.24
ciu_directory_r15,core_area_um2,14348.2
ciu_directory_r15,die_area_um2,15020
ciu_directory_r15,excepted_endpoints,0
ciu_directory_r15,exceptions,2
ciu_directory_r15,hold_slack_ns,0.012838
ciu_directory_r15,period_ns,1
ciu_directory_r15,power_mw,35.8884
ciu_directory_r15,setup_slack_ns,0.012431
ciu_directory_r15,synth_cells,32487
ciu_directory_r15,timed_endpoints,34982
ciu_directory_r15,wire_length_um,312461
ciu_directory_r15_1g04,bench_header_to_command_cycles,13
ciu_directory_r15_1g04,bench_lane_lines_per_kcycle,992
ciu_directory_r15_1g04,bench_shared_lines_per_kcycle,554
ciu_directory_r15_1g04,bench_window_start_ns,4674
ciu_directory_r15_1g04,bench_window_stop_ns,7174
ciu_directory_r15_1g04,cell_area_um2,6063.24
ciu_directory_r15_1g04,core_area_um2,14348.2
ciu_directory_r15_1g04,die_area_um2,15020
ciu_directory_r15_1g04,eco_cells_pct,1.67577
ciu_directory_r15_1g04,excepted_endpoints,0
ciu_directory_r15_1g04,exceptions,2
ciu_directory_r15_1g04,hold_slack_ns,0.012837
ciu_directory_r15_1g04,period_ns,0.9615
ciu_directory_r15_1g04,power_mw,36.4708
ciu_directory_r15_1g04,setup_slack_ns,0.010029
ciu_directory_r15_1g04,synth_cells,32487
ciu_directory_r15_1g04,timed_endpoints,34982
ciu_directory_r15_1g04,wire_length_um,312434
ciu_directory_r16,bench_header_to_command_cycles,13
ciu_directory_r16,bench_lane_lines_per_kcycle,992
ciu_directory_r16,bench_shared_lines_per_kcycle,554
ciu_directory_r16,bench_window_start_ns,4674
ciu_directory_r16,bench_window_stop_ns,7174
ciu_directory_r16,cell_area_um2,6028.31
ciu_directory_r16,core_area_um2,14348.2
ciu_directory_r16,die_area_um2,15020
ciu_directory_r16,excepted_endpoints,0
ciu_directory_r16,exceptions,2
ciu_directory_r16,hold_slack_ns,0.009436
ciu_directory_r16,period_ns,1
ciu_directory_r16,power_mw,36.0977
ciu_directory_r16,setup_slack_ns,0.024692
ciu_directory_r16,synth_cells,31083
ciu_directory_r16,timed_endpoints,36486
ciu_directory_r16,wire_length_um,311412
ciu_directory_r16_1g04,bench_header_to_command_cycles,13
ciu_directory_r16_1g04,bench_lane_lines_per_kcycle,992
ciu_directory_r16_1g04,bench_shared_lines_per_kcycle,554
ciu_directory_r16_1g04,bench_window_start_ns,4674
ciu_directory_r16_1g04,bench_window_stop_ns,7174
ciu_directory_r16_1g04,cell_area_um2,6028.31
ciu_directory_r16_1g04,core_area_um2,14348.2
ciu_directory_r16_1g04,die_area_um2,15020
ciu_directory_r16_1g04,eco_cells_pct,1.77694
ciu_directory_r16_1g04,excepted_endpoints,0
ciu_directory_r16_1g04,exceptions,2
ciu_directory_r16_1g04,hold_slack_ns,0.009436
ciu_directory_r16_1g04,period_ns,0.9615
ciu_directory_r16_1g04,power_mw,36.6852
ciu_directory_r16_1g04,setup_slack_ns,0.010076
ciu_directory_r16_1g04,synth_cells,31083
ciu_directory_r16_1g04,timed_endpoints,36486
ciu_directory_r16_1g04,wire_length_um,311410
ciu_directory_spares,bench_header_to_command_cycles,13
ciu_directory_spares,bench_lane_lines_per_kcycle,990
ciu_directory_spares,bench_shared_lines_per_kcycle,554
ciu_directory_spares,bench_window_start_ns,4674
ciu_directory_spares,bench_window_stop_ns,7174
ciu_directory_spares,cell_area_um2,5636.58
ciu_directory_spares,core_area_um2,14348.2
ciu_directory_spares,die_area_um2,15020
ciu_directory_spares,excepted_endpoints,0
ciu_directory_spares,exceptions,2
ciu_directory_spares,hold_slack_ns,0.014373
ciu_directory_spares,period_ns,1
ciu_directory_spares,power_mw,35.8405
ciu_directory_spares,setup_slack_ns,0.039308
ciu_directory_spares,spare_cells_pct,1.82281
ciu_directory_spares,synth_cells,30288
ciu_directory_spares,timed_endpoints,32894
ciu_directory_spares,wire_length_um,301805
ciu_directory_spares_1g04,bench_header_to_command_cycles,13
ciu_directory_spares_1g04,bench_lane_lines_per_kcycle,990
ciu_directory_spares_1g04,bench_shared_lines_per_kcycle,554
ciu_directory_spares_1g04,bench_window_start_ns,4674
ciu_directory_spares_1g04,bench_window_stop_ns,7174
ciu_directory_spares_1g04,cell_area_um2,5636.58
ciu_directory_spares_1g04,core_area_um2,14348.2
ciu_directory_spares_1g04,die_area_um2,15020
ciu_directory_spares_1g04,excepted_endpoints,0
ciu_directory_spares_1g04,exceptions,2
ciu_directory_spares_1g04,hold_slack_ns,0.014373
ciu_directory_spares_1g04,period_ns,0.9615
ciu_directory_spares_1g04,power_mw,36.3843
ciu_directory_spares_1g04,setup_slack_ns,0.01527
ciu_directory_spares_1g04,spare_cells_pct,1.82281
ciu_directory_spares_1g04,synth_cells,30288
ciu_directory_spares_1g04,timed_endpoints,32894
ciu_directory_spares_1g04,wire_length_um,301805
ciu_lane,bench_header_to_command_cycles,13
ciu_lane,bench_lane_lines_per_kcycle,990
ciu_lane,bench_shared_lines_per_kcycle,554
ciu_lane,bench_window_start_ns,4674
ciu_lane,bench_window_stop_ns,7174
ciu_lane,cell_area_um2,4341.49
ciu_lane,core_area_um2,8187.19
ciu_lane,die_area_um2,8594.5
ciu_lane,excepted_endpoints,0
ciu_lane,exceptions,2
ciu_lane,hold_slack_ns,0.009328
ciu_lane,period_ns,1
ciu_lane,power_mw,6.29556
ciu_lane,setup_slack_ns,0.022427
ciu_lane,synth_cells,21589
ciu_lane,timed_endpoints,25390
ciu_lane,wire_length_um,184477
ciu_lane_1g04,bench_header_to_command_cycles,13
ciu_lane_1g04,bench_lane_lines_per_kcycle,990
ciu_lane_1g04,bench_shared_lines_per_kcycle,554
ciu_lane_1g04,bench_window_start_ns,4674
ciu_lane_1g04,bench_window_stop_ns,7174
ciu_lane_1g04,cell_area_um2,4341.95
ciu_lane_1g04,core_area_um2,8187.19
ciu_lane_1g04,die_area_um2,8594.5
ciu_lane_1g04,eco_cells_pct,0.0328434
ciu_lane_1g04,excepted_endpoints,0
ciu_lane_1g04,exceptions,2
ciu_lane_1g04,hold_slack_ns,0.009343
ciu_lane_1g04,period_ns,0.9615
ciu_lane_1g04,power_mw,6.42352
ciu_lane_1g04,setup_slack_ns,0.012611
ciu_lane_1g04,synth_cells,21589
ciu_lane_1g04,timed_endpoints,25390
ciu_lane_1g04,wire_length_um,184488
ciu_lane_r14,bench_header_to_command_cycles,13
ciu_lane_r14,bench_lane_lines_per_kcycle,990
ciu_lane_r14,bench_shared_lines_per_kcycle,554
ciu_lane_r14,bench_window_start_ns,4674
ciu_lane_r14,bench_window_stop_ns,7174
ciu_lane_r14,cell_area_um2,4380.77
ciu_lane_r14,core_area_um2,8187.19
ciu_lane_r14,die_area_um2,8594.5
ciu_lane_r14,excepted_endpoints,0
ciu_lane_r14,exceptions,2
ciu_lane_r14,hold_slack_ns,0.009247
ciu_lane_r14,period_ns,1
ciu_lane_r14,power_mw,6.29521
ciu_lane_r14,setup_slack_ns,0.022424
ciu_lane_r14,synth_cells,21589
ciu_lane_r14,timed_endpoints,25390
ciu_lane_r14,wire_length_um,184741
ciu_lane_r14_1g04,bench_header_to_command_cycles,13
ciu_lane_r14_1g04,bench_lane_lines_per_kcycle,990
ciu_lane_r14_1g04,bench_shared_lines_per_kcycle,554
ciu_lane_r14_1g04,bench_window_start_ns,4674
ciu_lane_r14_1g04,bench_window_stop_ns,7174
ciu_lane_r14_1g04,cell_area_um2,4381.23
ciu_lane_r14_1g04,core_area_um2,8187.19
ciu_lane_r14_1g04,die_area_um2,8594.5
ciu_lane_r14_1g04,excepted_endpoints,0
ciu_lane_r14_1g04,exceptions,2
ciu_lane_r14_1g04,hold_slack_ns,0.00944
ciu_lane_r14_1g04,period_ns,0.9615
ciu_lane_r14_1g04,power_mw,6.42346
ciu_lane_r14_1g04,setup_slack_ns,0.012613
ciu_lane_r14_1g04,synth_cells,21589
ciu_lane_r14_1g04,timed_endpoints,25390
ciu_lane_r14_1g04,wire_length_um,184753
ciu_lane_r15,bench_header_to_command_cycles,13
ciu_lane_r15,bench_lane_lines_per_kcycle,992
ciu_lane_r15,bench_shared_lines_per_kcycle,554
ciu_lane_r15,bench_window_start_ns,4674
ciu_lane_r15,bench_window_stop_ns,7174
ciu_lane_r15,cell_area_um2,4380.77
ciu_lane_r15,core_area_um2,8187.19
ciu_lane_r15,die_area_um2,8594.5
ciu_lane_r15,excepted_endpoints,0
ciu_lane_r15,exceptions,2
ciu_lane_r15,hold_slack_ns,0.009247
ciu_lane_r15,period_ns,1
ciu_lane_r15,power_mw,6.2877
ciu_lane_r15,setup_slack_ns,0.022424
ciu_lane_r15,spare_cells_pct,1.45332
ciu_lane_r15,synth_cells,21589
ciu_lane_r15,timed_endpoints,25390
ciu_lane_r15,wire_length_um,184741
ciu_lane_r15_1g04,bench_header_to_command_cycles,13
ciu_lane_r15_1g04,bench_lane_lines_per_kcycle,992
ciu_lane_r15_1g04,bench_shared_lines_per_kcycle,554
ciu_lane_r15_1g04,bench_window_start_ns,4674
ciu_lane_r15_1g04,bench_window_stop_ns,7174
ciu_lane_r15_1g04,cell_area_um2,4381.23
ciu_lane_r15_1g04,core_area_um2,8187.19
ciu_lane_r15_1g04,die_area_um2,8594.5
ciu_lane_r15_1g04,excepted_endpoints,0
ciu_lane_r15_1g04,exceptions,2
ciu_lane_r15_1g04,hold_slack_ns,0.00944
ciu_lane_r15_1g04,period_ns,0.9615
ciu_lane_r15_1g04,power_mw,6.42729
ciu_lane_r15_1g04,setup_slack_ns,0.012613
ciu_lane_r15_1g04,spare_cells_pct,1.45284
ciu_lane_r15_1g04,synth_cells,21589
ciu_lane_r15_1g04,timed_endpoints,25390
ciu_lane_r15_1g04,wire_length_um,184753
ciu_lane_r16,bench_header_to_command_cycles,13
ciu_lane_r16,bench_lane_lines_per_kcycle,992
ciu_lane_r16,bench_shared_lines_per_kcycle,554
ciu_lane_r16,bench_window_start_ns,4674
ciu_lane_r16,bench_window_stop_ns,7174
ciu_lane_r16,cell_area_um2,4380.77
ciu_lane_r16,core_area_um2,8187.19
ciu_lane_r16,die_area_um2,8594.5
ciu_lane_r16,excepted_endpoints,0
ciu_lane_r16,exceptions,2
ciu_lane_r16,hold_slack_ns,0.009247
ciu_lane_r16,period_ns,1
ciu_lane_r16,power_mw,6.2877
ciu_lane_r16,setup_slack_ns,0.022424
ciu_lane_r16,spare_cells_pct,1.45332
ciu_lane_r16,synth_cells,21589
ciu_lane_r16,timed_endpoints,25390
ciu_lane_r16,wire_length_um,184741
ciu_lane_r16_1g04,bench_header_to_command_cycles,13
ciu_lane_r16_1g04,bench_lane_lines_per_kcycle,992
ciu_lane_r16_1g04,bench_shared_lines_per_kcycle,554
ciu_lane_r16_1g04,bench_window_start_ns,4674
ciu_lane_r16_1g04,bench_window_stop_ns,7174
ciu_lane_r16_1g04,cell_area_um2,4381.23
ciu_lane_r16_1g04,core_area_um2,8187.19
ciu_lane_r16_1g04,die_area_um2,8594.5
ciu_lane_r16_1g04,excepted_endpoints,0
ciu_lane_r16_1g04,exceptions,2
ciu_lane_r16_1g04,hold_slack_ns,0.00944
ciu_lane_r16_1g04,period_ns,0.9615
ciu_lane_r16_1g04,power_mw,6.42729
ciu_lane_r16_1g04,setup_slack_ns,0.012613
ciu_lane_r16_1g04,spare_cells_pct,1.45284
ciu_lane_r16_1g04,synth_cells,21589
ciu_lane_r16_1g04,timed_endpoints,25390
ciu_lane_r16_1g04,wire_length_um,184753
ciu_lane_spares,bench_header_to_command_cycles,13
ciu_lane_spares,bench_lane_lines_per_kcycle,990
ciu_lane_spares,bench_shared_lines_per_kcycle,554
ciu_lane_spares,bench_window_start_ns,4674
ciu_lane_spares,bench_window_stop_ns,7174
ciu_lane_spares,cell_area_um2,4380.77
ciu_lane_spares,core_area_um2,8187.19
ciu_lane_spares,die_area_um2,8594.5
ciu_lane_spares,excepted_endpoints,0
ciu_lane_spares,exceptions,2
ciu_lane_spares,hold_slack_ns,0.009247
ciu_lane_spares,period_ns,1
ciu_lane_spares,power_mw,6.29576
ciu_lane_spares,setup_slack_ns,0.022424
ciu_lane_spares,spare_cells_pct,1.45332
ciu_lane_spares,synth_cells,21589
ciu_lane_spares,timed_endpoints,25390
ciu_lane_spares,wire_length_um,184741
ciu_lane_spares_1g04,bench_header_to_command_cycles,13
ciu_lane_spares_1g04,bench_lane_lines_per_kcycle,990
ciu_lane_spares_1g04,bench_shared_lines_per_kcycle,554
ciu_lane_spares_1g04,bench_window_start_ns,4674
ciu_lane_spares_1g04,bench_window_stop_ns,7174
ciu_lane_spares_1g04,cell_area_um2,4381.23
ciu_lane_spares_1g04,core_area_um2,8187.19
ciu_lane_spares_1g04,die_area_um2,8594.5
ciu_lane_spares_1g04,excepted_endpoints,0
ciu_lane_spares_1g04,exceptions,2
ciu_lane_spares_1g04,hold_slack_ns,0.00944
ciu_lane_spares_1g04,period_ns,0.9615
ciu_lane_spares_1g04,power_mw,6.42373
ciu_lane_spares_1g04,setup_slack_ns,0.012613
ciu_lane_spares_1g04,spare_cells_pct,1.45284
ciu_lane_spares_1g04,synth_cells,21589
ciu_lane_spares_1g04,timed_endpoints,25390
ciu_lane_spares_1g04,wire_length_um,184753
jawfish_ciu,bench_header_to_command_cycles,13
jawfish_ciu,bench_lane_lines_per_kcycle,990
jawfish_ciu,bench_shared_lines_per_kcycle,587
jawfish_ciu,bench_window_start_ns,4674
jawfish_ciu,bench_window_stop_ns,7174
jawfish_ciu,cell_area_um2,5078.64
jawfish_ciu,core_area_um2,73348.9
jawfish_ciu,die_area_um2,74556.1
jawfish_ciu,excepted_endpoints,340
jawfish_ciu,exceptions,14
jawfish_ciu,hold_slack_ns,0.013382
jawfish_ciu,max_delays_ns,1
jawfish_ciu,period_ns,1
jawfish_ciu,power_mw,65.1295
jawfish_ciu,setup_slack_ns,0.09326
jawfish_ciu,synth_cells,18498
jawfish_ciu,timed_endpoints,35936
jawfish_ciu,wire_length_um,447920
jawfish_ciu_1g04,bench_header_to_command_cycles,13
jawfish_ciu_1g04,bench_lane_lines_per_kcycle,990
jawfish_ciu_1g04,bench_shared_lines_per_kcycle,587
jawfish_ciu_1g04,bench_window_start_ns,4674
jawfish_ciu_1g04,bench_window_stop_ns,7174
jawfish_ciu_1g04,cell_area_um2,5078.64
jawfish_ciu_1g04,core_area_um2,73348.9
jawfish_ciu_1g04,die_area_um2,74556.1
jawfish_ciu_1g04,eco_cells_pct,0
jawfish_ciu_1g04,excepted_endpoints,340
jawfish_ciu_1g04,exceptions,14
jawfish_ciu_1g04,hold_slack_ns,0.013382
jawfish_ciu_1g04,max_delays_ns,1
jawfish_ciu_1g04,period_ns,0.9615
jawfish_ciu_1g04,power_mw,66.2747
jawfish_ciu_1g04,setup_slack_ns,0.065404
jawfish_ciu_1g04,synth_cells,18498
jawfish_ciu_1g04,timed_endpoints,35936
jawfish_ciu_1g04,wire_length_um,447920
jawfish_ciu_eco,bench_header_to_command_cycles,13
jawfish_ciu_eco,bench_lane_lines_per_kcycle,990
jawfish_ciu_eco,bench_shared_lines_per_kcycle,554
jawfish_ciu_eco,bench_window_start_ns,4674
jawfish_ciu_eco,bench_window_stop_ns,7174
jawfish_ciu_eco,cell_area_um2,5164.51
jawfish_ciu_eco,core_area_um2,73348.9
jawfish_ciu_eco,die_area_um2,74556.1
jawfish_ciu_eco,eco_cells_pct,3.35337
jawfish_ciu_eco,excepted_endpoints,340
jawfish_ciu_eco,exceptions,14
jawfish_ciu_eco,hold_slack_ns,0.00414
jawfish_ciu_eco,max_delays_ns,1
jawfish_ciu_eco,period_ns,1
jawfish_ciu_eco,power_mw,65.2601
jawfish_ciu_eco,setup_slack_ns,0.046653
jawfish_ciu_eco,synth_cells,19245
jawfish_ciu_eco,timed_endpoints,36176
jawfish_ciu_eco,wire_length_um,464032
jawfish_ciu_eco_1g04,bench_header_to_command_cycles,13
jawfish_ciu_eco_1g04,bench_lane_lines_per_kcycle,990
jawfish_ciu_eco_1g04,bench_shared_lines_per_kcycle,554
jawfish_ciu_eco_1g04,bench_window_start_ns,4674
jawfish_ciu_eco_1g04,bench_window_stop_ns,7174
jawfish_ciu_eco_1g04,cell_area_um2,5164.51
jawfish_ciu_eco_1g04,core_area_um2,73348.9
jawfish_ciu_eco_1g04,die_area_um2,74556.1
jawfish_ciu_eco_1g04,eco_cells_pct,0
jawfish_ciu_eco_1g04,excepted_endpoints,340
jawfish_ciu_eco_1g04,exceptions,14
jawfish_ciu_eco_1g04,hold_slack_ns,0.004151
jawfish_ciu_eco_1g04,max_delays_ns,1
jawfish_ciu_eco_1g04,period_ns,0.9615
jawfish_ciu_eco_1g04,power_mw,66.4663
jawfish_ciu_eco_1g04,setup_slack_ns,0.030713
jawfish_ciu_eco_1g04,synth_cells,19245
jawfish_ciu_eco_1g04,timed_endpoints,36176
jawfish_ciu_eco_1g04,wire_length_um,464032
jawfish_ciu_r14,bench_header_to_command_cycles,13
jawfish_ciu_r14,bench_lane_lines_per_kcycle,990
jawfish_ciu_r14,bench_shared_lines_per_kcycle,554
jawfish_ciu_r14,bench_window_start_ns,4674
jawfish_ciu_r14,bench_window_stop_ns,7174
jawfish_ciu_r14,cell_area_um2,5219.77
jawfish_ciu_r14,core_area_um2,73348.9
jawfish_ciu_r14,die_area_um2,74556.1
jawfish_ciu_r14,excepted_endpoints,340
jawfish_ciu_r14,exceptions,14
jawfish_ciu_r14,hold_slack_ns,0.00414
jawfish_ciu_r14,max_delays_ns,1
jawfish_ciu_r14,period_ns,1
jawfish_ciu_r14,power_mw,65.2543
jawfish_ciu_r14,setup_slack_ns,0.045561
jawfish_ciu_r14,synth_cells,19245
jawfish_ciu_r14,timed_endpoints,36176
jawfish_ciu_r14,wire_length_um,464471
jawfish_ciu_r14_1g04,bench_header_to_command_cycles,13
jawfish_ciu_r14_1g04,bench_lane_lines_per_kcycle,990
jawfish_ciu_r14_1g04,bench_shared_lines_per_kcycle,554
jawfish_ciu_r14_1g04,bench_window_start_ns,4674
jawfish_ciu_r14_1g04,bench_window_stop_ns,7174
jawfish_ciu_r14_1g04,cell_area_um2,5219.77
jawfish_ciu_r14_1g04,core_area_um2,73348.9
jawfish_ciu_r14_1g04,die_area_um2,74556.1
jawfish_ciu_r14_1g04,excepted_endpoints,340
jawfish_ciu_r14_1g04,exceptions,14
jawfish_ciu_r14_1g04,hold_slack_ns,0.004151
jawfish_ciu_r14_1g04,max_delays_ns,1
jawfish_ciu_r14_1g04,period_ns,0.9615
jawfish_ciu_r14_1g04,power_mw,66.4607
jawfish_ciu_r14_1g04,setup_slack_ns,0.0306
jawfish_ciu_r14_1g04,synth_cells,19245
jawfish_ciu_r14_1g04,timed_endpoints,36176
jawfish_ciu_r14_1g04,wire_length_um,464471
jawfish_ciu_r15,bench_header_to_command_cycles,13
jawfish_ciu_r15,bench_lane_lines_per_kcycle,992
jawfish_ciu_r15,bench_shared_lines_per_kcycle,554
jawfish_ciu_r15,bench_window_start_ns,4674
jawfish_ciu_r15,bench_window_stop_ns,7174
jawfish_ciu_r15,cell_area_um2,5219.77
jawfish_ciu_r15,core_area_um2,73348.9
jawfish_ciu_r15,die_area_um2,74556.1
jawfish_ciu_r15,excepted_endpoints,340
jawfish_ciu_r15,exceptions,14
jawfish_ciu_r15,hold_slack_ns,0.003907
jawfish_ciu_r15,max_delays_ns,1
jawfish_ciu_r15,period_ns,1
jawfish_ciu_r15,power_mw,65.2661
jawfish_ciu_r15,setup_slack_ns,0.044134
jawfish_ciu_r15,synth_cells,19245
jawfish_ciu_r15,timed_endpoints,36176
jawfish_ciu_r15,wire_length_um,463417
jawfish_ciu_r15_1g04,bench_header_to_command_cycles,13
jawfish_ciu_r15_1g04,bench_lane_lines_per_kcycle,992
jawfish_ciu_r15_1g04,bench_shared_lines_per_kcycle,554
jawfish_ciu_r15_1g04,bench_window_start_ns,4674
jawfish_ciu_r15_1g04,bench_window_stop_ns,7174
jawfish_ciu_r15_1g04,cell_area_um2,5219.77
jawfish_ciu_r15_1g04,core_area_um2,73348.9
jawfish_ciu_r15_1g04,die_area_um2,74556.1
jawfish_ciu_r15_1g04,excepted_endpoints,340
jawfish_ciu_r15_1g04,exceptions,14
jawfish_ciu_r15_1g04,hold_slack_ns,0.004151
jawfish_ciu_r15_1g04,max_delays_ns,1
jawfish_ciu_r15_1g04,period_ns,0.9615
jawfish_ciu_r15_1g04,power_mw,66.5639
jawfish_ciu_r15_1g04,setup_slack_ns,0.026478
jawfish_ciu_r15_1g04,synth_cells,19245
jawfish_ciu_r15_1g04,timed_endpoints,36176
jawfish_ciu_r15_1g04,wire_length_um,463602
jawfish_ciu_r16,bench_header_to_command_cycles,13
jawfish_ciu_r16,bench_lane_lines_per_kcycle,992
jawfish_ciu_r16,bench_shared_lines_per_kcycle,554
jawfish_ciu_r16,bench_window_start_ns,4674
jawfish_ciu_r16,bench_window_stop_ns,7174
jawfish_ciu_r16,cell_area_um2,5219.77
jawfish_ciu_r16,core_area_um2,73348.9
jawfish_ciu_r16,die_area_um2,74556.1
jawfish_ciu_r16,excepted_endpoints,340
jawfish_ciu_r16,exceptions,14
jawfish_ciu_r16,hold_slack_ns,0.004018
jawfish_ciu_r16,max_delays_ns,1
jawfish_ciu_r16,period_ns,1
jawfish_ciu_r16,power_mw,65.4739
jawfish_ciu_r16,setup_slack_ns,0.046181
jawfish_ciu_r16,synth_cells,19245
jawfish_ciu_r16,timed_endpoints,36176
jawfish_ciu_r16,wire_length_um,463670
jawfish_ciu_r16_1g04,bench_header_to_command_cycles,13
jawfish_ciu_r16_1g04,bench_lane_lines_per_kcycle,992
jawfish_ciu_r16_1g04,bench_shared_lines_per_kcycle,554
jawfish_ciu_r16_1g04,bench_window_start_ns,4674
jawfish_ciu_r16_1g04,bench_window_stop_ns,7174
jawfish_ciu_r16_1g04,cell_area_um2,5219.77
jawfish_ciu_r16_1g04,core_area_um2,73348.9
jawfish_ciu_r16_1g04,die_area_um2,74556.1
jawfish_ciu_r16_1g04,excepted_endpoints,340
jawfish_ciu_r16_1g04,exceptions,14
jawfish_ciu_r16_1g04,hold_slack_ns,0.00415
jawfish_ciu_r16_1g04,max_delays_ns,1
jawfish_ciu_r16_1g04,period_ns,0.9615
jawfish_ciu_r16_1g04,power_mw,66.7753
jawfish_ciu_r16_1g04,setup_slack_ns,0.023462
jawfish_ciu_r16_1g04,synth_cells,19245
jawfish_ciu_r16_1g04,timed_endpoints,36176
jawfish_ciu_r16_1g04,wire_length_um,463530
jawfish_ciu_spares,bench_header_to_command_cycles,13
jawfish_ciu_spares,bench_lane_lines_per_kcycle,990
jawfish_ciu_spares,bench_shared_lines_per_kcycle,554
jawfish_ciu_spares,bench_window_start_ns,4674
jawfish_ciu_spares,bench_window_stop_ns,7174
jawfish_ciu_spares,cell_area_um2,5219.77
jawfish_ciu_spares,core_area_um2,73348.9
jawfish_ciu_spares,die_area_um2,74556.1
jawfish_ciu_spares,excepted_endpoints,340
jawfish_ciu_spares,exceptions,14
jawfish_ciu_spares,hold_slack_ns,0.00414
jawfish_ciu_spares,max_delays_ns,1
jawfish_ciu_spares,period_ns,1
jawfish_ciu_spares,power_mw,65.2615
jawfish_ciu_spares,setup_slack_ns,0.045561
jawfish_ciu_spares,spare_cells_pct,1.70797
jawfish_ciu_spares,synth_cells,19245
jawfish_ciu_spares,timed_endpoints,36176
jawfish_ciu_spares,wire_length_um,464471
jawfish_ciu_spares_1g04,bench_header_to_command_cycles,13
jawfish_ciu_spares_1g04,bench_lane_lines_per_kcycle,990
jawfish_ciu_spares_1g04,bench_shared_lines_per_kcycle,554
jawfish_ciu_spares_1g04,bench_window_start_ns,4674
jawfish_ciu_spares_1g04,bench_window_stop_ns,7174
jawfish_ciu_spares_1g04,cell_area_um2,5219.77
jawfish_ciu_spares_1g04,core_area_um2,73348.9
jawfish_ciu_spares_1g04,die_area_um2,74556.1
jawfish_ciu_spares_1g04,excepted_endpoints,340
jawfish_ciu_spares_1g04,exceptions,14
jawfish_ciu_spares_1g04,hold_slack_ns,0.004151
jawfish_ciu_spares_1g04,max_delays_ns,1
jawfish_ciu_spares_1g04,period_ns,0.9615
jawfish_ciu_spares_1g04,power_mw,66.4678
jawfish_ciu_spares_1g04,setup_slack_ns,0.0306
jawfish_ciu_spares_1g04,spare_cells_pct,1.70797
jawfish_ciu_spares_1g04,synth_cells,19245
jawfish_ciu_spares_1g04,timed_endpoints,36176
jawfish_ciu_spares_1g04,wire_length_um,464471
