name,figure,value
rre_lane,bench_decision_cycles,11
rre_lane,bench_lane_cycles_per_rebuild,2099
rre_lane,bench_rebuild_cycles,2568
rre_lane,cell_area_um2,4599.65
rre_lane,core_area_um2,23446.9
rre_lane,die_area_um2,24113.2
rre_lane,excepted_endpoints,0
rre_lane,exceptions,2
rre_lane,hold_slack_ns,0.003305
rre_lane,period_ns,0.909
rre_lane,power_mw,53.4481
rre_lane,setup_slack_ns,0.024559
rre_lane,synth_cells,22840
rre_lane,timed_endpoints,23444
rre_lane,wire_length_um,292927
rre_top,bench_decision_cycles,11
rre_top,bench_lane_cycles_per_rebuild,2142
rre_top,bench_rebuild_cycles,2339
rre_top,cell_area_um2,11284.3
rre_top,core_area_um2,239423
rre_top,die_area_um2,243850
rre_top,excepted_endpoints,8
rre_top,exceptions,5
rre_top,hold_slack_ns,0.002018
rre_top,max_delays_ns,10.909
rre_top,period_ns,0.909
rre_top,power_mw,354.147
rre_top,setup_slack_ns,0.001001
rre_top,synth_cells,49597
rre_top,timed_endpoints,67815
rre_top,wire_length_um,1.09417e+06
