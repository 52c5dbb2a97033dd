name,figure,value
rtu_port,bench_choice_loop_cycles,5
rtu_port,bench_lookups_per_kcycle,1000
rtu_port,bench_route_latency_cycles,6
rtu_port,cell_area_um2,2703.16
rtu_port,core_area_um2,10749.5
rtu_port,die_area_um2,11664
rtu_port,excepted_endpoints,0
rtu_port,exceptions,2
rtu_port,hold_slack_ns,0.00908
rtu_port,period_ns,1.111
rtu_port,power_mw,36.9924
rtu_port,setup_slack_ns,0.019516
rtu_port,synth_cells,12301
rtu_port,timed_endpoints,17276
rtu_port,wire_length_um,108344
rtu_port_1ghz,bench_choice_loop_cycles,5
rtu_port_1ghz,bench_lookups_per_kcycle,1000
rtu_port_1ghz,bench_route_latency_cycles,6
rtu_port_1ghz,cell_area_um2,2772.87
rtu_port_1ghz,core_area_um2,8626.69
rtu_port_1ghz,die_area_um2,9447.84
rtu_port_1ghz,excepted_endpoints,0
rtu_port_1ghz,exceptions,2
rtu_port_1ghz,hold_slack_ns,0.012653
rtu_port_1ghz,period_ns,1
rtu_port_1ghz,power_mw,41.1788
rtu_port_1ghz,setup_slack_ns,0.016415
rtu_port_1ghz,synth_cells,12406
rtu_port_1ghz,timed_endpoints,17276
rtu_port_1ghz,wire_length_um,109726
rtu_port_8k,bench_choice_loop_cycles,5
rtu_port_8k,bench_lookups_per_kcycle,1000
rtu_port_8k,bench_route_latency_cycles,6
rtu_port_8k,cell_area_um2,3295.6
rtu_port_8k,core_area_um2,16525.6
rtu_port_8k,die_area_um2,17692
rtu_port_8k,excepted_endpoints,0
rtu_port_8k,exceptions,2
rtu_port_8k,hold_slack_ns,0.012344
rtu_port_8k,period_ns,1
rtu_port_8k,power_mw,39.2445
rtu_port_8k,setup_slack_ns,0.012646
rtu_port_8k,synth_cells,13486
rtu_port_8k,timed_endpoints,20244
rtu_port_8k,wire_length_um,139601
rtu_port_compact,bench_choice_loop_cycles,5
rtu_port_compact,bench_lookups_per_kcycle,1000
rtu_port_compact,bench_route_latency_cycles,6
rtu_port_compact,cell_area_um2,2754.1
rtu_port_compact,core_area_um2,8626.69
rtu_port_compact,die_area_um2,9447.84
rtu_port_compact,excepted_endpoints,0
rtu_port_compact,exceptions,2
rtu_port_compact,hold_slack_ns,0.012754
rtu_port_compact,period_ns,1.111
rtu_port_compact,power_mw,37.1516
rtu_port_compact,setup_slack_ns,0.017533
rtu_port_compact,synth_cells,12361
rtu_port_compact,timed_endpoints,17276
rtu_port_compact,wire_length_um,107839
rtu_port_eco,bench_choice_loop_cycles,5
rtu_port_eco,bench_lookups_per_kcycle,1000
rtu_port_eco,bench_route_latency_cycles,6
rtu_port_eco,cell_area_um2,2717.2
rtu_port_eco,core_area_um2,10749.5
rtu_port_eco,die_area_um2,11664
rtu_port_eco,excepted_endpoints,0
rtu_port_eco,exceptions,2
rtu_port_eco,hold_slack_ns,0.002394
rtu_port_eco,period_ns,1.111
rtu_port_eco,power_mw,37.0539
rtu_port_eco,setup_slack_ns,0.018105
rtu_port_eco,synth_cells,12361
rtu_port_eco,timed_endpoints,17276
rtu_port_eco,wire_length_um,112039
rtu_port_lowpower,bench_choice_loop_cycles,5
rtu_port_lowpower,bench_lookups_per_kcycle,1000
rtu_port_lowpower,bench_route_latency_cycles,6
rtu_port_lowpower,cell_area_um2,2883.49
rtu_port_lowpower,core_area_um2,8626.69
rtu_port_lowpower,die_area_um2,9447.84
rtu_port_lowpower,excepted_endpoints,0
rtu_port_lowpower,exceptions,2
rtu_port_lowpower,hold_slack_ns,0.01153
rtu_port_lowpower,period_ns,1
rtu_port_lowpower,power_mw,25.6755
rtu_port_lowpower,setup_slack_ns,0.018024
rtu_port_lowpower,synth_cells,12403
rtu_port_lowpower,timed_endpoints,17348
rtu_port_lowpower,wire_length_um,112000
rtu_port_metal,bench_choice_loop_cycles,5
rtu_port_metal,bench_lookups_per_kcycle,1000
rtu_port_metal,bench_route_latency_cycles,6
rtu_port_metal,cell_area_um2,2872.22
rtu_port_metal,core_area_um2,8626.69
rtu_port_metal,die_area_um2,9447.84
rtu_port_metal,excepted_endpoints,0
rtu_port_metal,exceptions,2
rtu_port_metal,hold_slack_ns,0.012771
rtu_port_metal,period_ns,1
rtu_port_metal,power_mw,41.2935
rtu_port_metal,setup_slack_ns,0.013586
rtu_port_metal,synth_cells,12397
rtu_port_metal,timed_endpoints,17334
rtu_port_metal,wire_length_um,112704
rtu_port_spare,bench_choice_loop_cycles,5
rtu_port_spare,bench_lookups_per_kcycle,1000
rtu_port_spare,bench_route_latency_cycles,6
rtu_port_spare,cell_area_um2,2872.22
rtu_port_spare,core_area_um2,8626.69
rtu_port_spare,die_area_um2,9447.84
rtu_port_spare,excepted_endpoints,0
rtu_port_spare,exceptions,2
rtu_port_spare,hold_slack_ns,0.012771
rtu_port_spare,period_ns,1
rtu_port_spare,power_mw,41.2799
rtu_port_spare,setup_slack_ns,0.013589
rtu_port_spare,synth_cells,12406
rtu_port_spare,timed_endpoints,17334
rtu_port_spare,wire_length_um,112606
rtu_top,bench_choice_loop_cycles,5
rtu_top,bench_lookups_per_kcycle,1000
rtu_top,bench_route_latency_cycles,6
rtu_top,cell_area_um2,3456.52
rtu_top,core_area_um2,131377
rtu_top,die_area_um2,134688
rtu_top,excepted_endpoints,20
rtu_top,exceptions,10
rtu_top,hold_slack_ns,0.011259
rtu_top,max_delays_ns,1
rtu_top,period_ns,1.111
rtu_top,power_mw,305.42
rtu_top,setup_slack_ns,0.084408
rtu_top,synth_cells,14345
rtu_top,timed_endpoints,30662
rtu_top,wire_length_um,967152
rtu_top_1ghz,bench_choice_loop_cycles,5
rtu_top_1ghz,bench_lookups_per_kcycle,1000
rtu_top_1ghz,bench_route_latency_cycles,6
rtu_top_1ghz,cell_area_um2,3618.33
rtu_top_1ghz,core_area_um2,110366
rtu_top_1ghz,die_area_um2,113371
rtu_top_1ghz,excepted_endpoints,20
rtu_top_1ghz,exceptions,10
rtu_top_1ghz,hold_slack_ns,0.012329
rtu_top_1ghz,max_delays_ns,1
rtu_top_1ghz,period_ns,1
rtu_top_1ghz,power_mw,340.214
rtu_top_1ghz,setup_slack_ns,0.020035
rtu_top_1ghz,synth_cells,14588
rtu_top_1ghz,timed_endpoints,31366
rtu_top_1ghz,wire_length_um,906471
rtu_top_8k,bench_choice_loop_cycles,5
rtu_top_8k,bench_lookups_per_kcycle,1000
rtu_top_8k,bench_route_latency_cycles,6
rtu_top_8k,cell_area_um2,4527.96
rtu_top_8k,core_area_um2,186288
rtu_top_8k,die_area_um2,190049
rtu_top_8k,excepted_endpoints,20
rtu_top_8k,exceptions,10
rtu_top_8k,hold_slack_ns,0.011096
rtu_top_8k,max_delays_ns,1
rtu_top_8k,period_ns,1
rtu_top_8k,power_mw,328.489
rtu_top_8k,setup_slack_ns,0.001108
rtu_top_8k,synth_cells,14602
rtu_top_8k,timed_endpoints,31948
rtu_top_8k,wire_length_um,1.16695e+06
rtu_top_compact,bench_choice_loop_cycles,5
rtu_top_compact,bench_lookups_per_kcycle,1000
rtu_top_compact,bench_route_latency_cycles,6
rtu_top_compact,cell_area_um2,3451.29
rtu_top_compact,core_area_um2,110366
rtu_top_compact,die_area_um2,113371
rtu_top_compact,excepted_endpoints,20
rtu_top_compact,exceptions,10
rtu_top_compact,hold_slack_ns,0.009245
rtu_top_compact,max_delays_ns,1
rtu_top_compact,period_ns,1.111
rtu_top_compact,power_mw,306.624
rtu_top_compact,setup_slack_ns,0.046103
rtu_top_compact,synth_cells,14345
rtu_top_compact,timed_endpoints,31366
rtu_top_compact,wire_length_um,895358
rtu_top_eco,bench_choice_loop_cycles,5
rtu_top_eco,bench_lookups_per_kcycle,1000
rtu_top_eco,bench_route_latency_cycles,6
rtu_top_eco,cell_area_um2,3456.85
rtu_top_eco,core_area_um2,131377
rtu_top_eco,die_area_um2,134688
rtu_top_eco,excepted_endpoints,20
rtu_top_eco,exceptions,10
rtu_top_eco,hold_slack_ns,0.011259
rtu_top_eco,max_delays_ns,1
rtu_top_eco,period_ns,1.111
rtu_top_eco,power_mw,305.936
rtu_top_eco,setup_slack_ns,0.024461
rtu_top_eco,synth_cells,14345
rtu_top_eco,timed_endpoints,31366
rtu_top_eco,wire_length_um,967155
rtu_top_lowpower,bench_choice_loop_cycles,5
rtu_top_lowpower,bench_lookups_per_kcycle,1000
rtu_top_lowpower,bench_route_latency_cycles,6
rtu_top_lowpower,cell_area_um2,3991.44
rtu_top_lowpower,core_area_um2,110366
rtu_top_lowpower,die_area_um2,113371
rtu_top_lowpower,excepted_endpoints,20
rtu_top_lowpower,exceptions,10
rtu_top_lowpower,hold_slack_ns,0.012107
rtu_top_lowpower,max_delays_ns,1
rtu_top_lowpower,period_ns,1
rtu_top_lowpower,power_mw,216.732
rtu_top_lowpower,setup_slack_ns,0.024641
rtu_top_lowpower,synth_cells,14588
rtu_top_lowpower,timed_endpoints,31746
rtu_top_lowpower,wire_length_um,918780
rtu_top_metal,bench_choice_loop_cycles,5
rtu_top_metal,bench_lookups_per_kcycle,1000
rtu_top_metal,bench_route_latency_cycles,6
rtu_top_metal,cell_area_um2,4016.73
rtu_top_metal,core_area_um2,110366
rtu_top_metal,die_area_um2,113371
rtu_top_metal,excepted_endpoints,20
rtu_top_metal,exceptions,10
rtu_top_metal,hold_slack_ns,0.012278
rtu_top_metal,max_delays_ns,1
rtu_top_metal,period_ns,1
rtu_top_metal,power_mw,342.047
rtu_top_metal,setup_slack_ns,0.025057
rtu_top_metal,synth_cells,14588
rtu_top_metal,timed_endpoints,31800
rtu_top_metal,wire_length_um,941083
rtu_top_spare,bench_choice_loop_cycles,5
rtu_top_spare,bench_lookups_per_kcycle,1000
rtu_top_spare,bench_route_latency_cycles,6
rtu_top_spare,cell_area_um2,4016.73
rtu_top_spare,core_area_um2,110366
rtu_top_spare,die_area_um2,113371
rtu_top_spare,excepted_endpoints,20
rtu_top_spare,exceptions,10
rtu_top_spare,hold_slack_ns,0.012278
rtu_top_spare,max_delays_ns,1
rtu_top_spare,period_ns,1
rtu_top_spare,power_mw,341.791
rtu_top_spare,setup_slack_ns,0.025057
rtu_top_spare,synth_cells,14588
rtu_top_spare,timed_endpoints,31800
rtu_top_spare,wire_length_um,941083
