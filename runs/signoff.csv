name,figure,value
cd_tracker,bench_block_cycles,9907
cd_tracker,cell_area_um2,7361.95
cd_tracker,core_area_um2,18522.4
cd_tracker,die_area_um2,19131.9
cd_tracker,excepted_endpoints,568
cd_tracker,exceptions,9
cd_tracker,hold_slack_ns,0.013374
cd_tracker,max_delays_ns,10.8888
cd_tracker,period_ns,0.8888
cd_tracker,power_mw,39.286
cd_tracker,setup_slack_ns,0.013466
cd_tracker,synth_cells,42616
cd_tracker,timed_endpoints,31122
cd_tracker,wire_length_um,317444
cd_tracker_1g25,bench_block_cycles,9907
cd_tracker_1g25,cell_area_um2,7404.37
cd_tracker_1g25,core_area_um2,18522.4
cd_tracker_1g25,die_area_um2,19131.9
cd_tracker_1g25,excepted_endpoints,576
cd_tracker_1g25,exceptions,9
cd_tracker_1g25,hold_slack_ns,0.012614
cd_tracker_1g25,max_delays_ns,10.8
cd_tracker_1g25,period_ns,0.8
cd_tracker_1g25,power_mw,43.851
cd_tracker_1g25,setup_slack_ns,0.013408
cd_tracker_1g25,synth_cells,43241
cd_tracker_1g25,timed_endpoints,31126
cd_tracker_1g25,wire_length_um,318333
cd_tracker_1g25_new_status,bench_block_cycles,9907
cd_tracker_1g25_new_status,cell_area_um2,7374.14
cd_tracker_1g25_new_status,core_area_um2,18522.4
cd_tracker_1g25_new_status,die_area_um2,19131.9
cd_tracker_1g25_new_status,excepted_endpoints,576
cd_tracker_1g25_new_status,exceptions,9
cd_tracker_1g25_new_status,hold_slack_ns,0.012802
cd_tracker_1g25_new_status,max_delays_ns,10.8
cd_tracker_1g25_new_status,period_ns,0.8
cd_tracker_1g25_new_status,power_mw,43.6123
cd_tracker_1g25_new_status,setup_slack_ns,0.018249
cd_tracker_1g25_new_status,synth_cells,43337
cd_tracker_1g25_new_status,timed_endpoints,30948
cd_tracker_1g25_new_status,wire_length_um,308623
cd_tracker_drill,bench_block_cycles,9907
cd_tracker_drill,cell_area_um2,7298.37
cd_tracker_drill,core_area_um2,18522.4
cd_tracker_drill,die_area_um2,19131.9
cd_tracker_drill,excepted_endpoints,572
cd_tracker_drill,exceptions,9
cd_tracker_drill,hold_slack_ns,0.010484
cd_tracker_drill,max_delays_ns,10.8888
cd_tracker_drill,period_ns,0.8888
cd_tracker_drill,power_mw,39.3904
cd_tracker_drill,setup_slack_ns,0.019459
cd_tracker_drill,synth_cells,42519
cd_tracker_drill,timed_endpoints,30946
cd_tracker_drill,wire_length_um,313830
cd_tracker_new_status,bench_block_cycles,9907
cd_tracker_new_status,cell_area_um2,7298.37
cd_tracker_new_status,core_area_um2,18522.4
cd_tracker_new_status,die_area_um2,19131.9
cd_tracker_new_status,excepted_endpoints,572
cd_tracker_new_status,exceptions,9
cd_tracker_new_status,hold_slack_ns,0.01081
cd_tracker_new_status,max_delays_ns,10.8888
cd_tracker_new_status,period_ns,0.8888
cd_tracker_new_status,power_mw,39.3903
cd_tracker_new_status,setup_slack_ns,0.019459
cd_tracker_new_status,synth_cells,42519
cd_tracker_new_status,timed_endpoints,30946
cd_tracker_new_status,wire_length_um,313842
cd_tracker_x4,bench_block_cycles,5303
cd_tracker_x4,cell_area_um2,9800.44
cd_tracker_x4,core_area_um2,23357.6
cd_tracker_x4,die_area_um2,24041.4
cd_tracker_x4,excepted_endpoints,568
cd_tracker_x4,exceptions,9
cd_tracker_x4,hold_slack_ns,0.011601
cd_tracker_x4,max_delays_ns,10.8888
cd_tracker_x4,period_ns,0.8888
cd_tracker_x4,power_mw,53.4635
cd_tracker_x4,setup_slack_ns,0.013018
cd_tracker_x4,synth_cells,58488
cd_tracker_x4,timed_endpoints,37898
cd_tracker_x4,wire_length_um,400861
cd_tracker_x4_new_status,bench_block_cycles,5303
cd_tracker_x4_new_status,cell_area_um2,9797.99
cd_tracker_x4_new_status,core_area_um2,23357.6
cd_tracker_x4_new_status,die_area_um2,24041.4
cd_tracker_x4_new_status,excepted_endpoints,568
cd_tracker_x4_new_status,exceptions,9
cd_tracker_x4_new_status,hold_slack_ns,0.012682
cd_tracker_x4_new_status,max_delays_ns,10.8888
cd_tracker_x4_new_status,period_ns,0.8888
cd_tracker_x4_new_status,power_mw,53.7391
cd_tracker_x4_new_status,setup_slack_ns,0.019004
cd_tracker_x4_new_status,synth_cells,58320
cd_tracker_x4_new_status,timed_endpoints,37720
cd_tracker_x4_new_status,wire_length_um,417546
