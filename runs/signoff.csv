name,figure,value
triangulum,bench_cycles_per_sample,14
triangulum,bench_ref_to_estimate_cycles,421
triangulum,bench_rx_to_can_cycles,3
triangulum,cell_area_um2,1.03192e+06
triangulum,core_area_um2,3.27239e+06
triangulum,die_area_um2,3.34495e+06
triangulum,excepted_endpoints,3401
triangulum,exceptions,34
triangulum,hold_slack_ns,0.053221
triangulum,max_delays_ns,45
triangulum,period_ns,7.142
triangulum,power_mw,91.353
triangulum,setup_slack_ns,0.014665
triangulum,synth_cells,59903
triangulum,timed_endpoints,43303
triangulum,wire_length_um,3.99132e+06
triangulum_eco_freeze,bench_cycles_per_sample,14
triangulum_eco_freeze,bench_ref_to_estimate_cycles,421
triangulum_eco_freeze,bench_rx_to_can_cycles,3
triangulum_eco_freeze,cell_area_um2,1.03207e+06
triangulum_eco_freeze,core_area_um2,3.27239e+06
triangulum_eco_freeze,die_area_um2,3.34495e+06
triangulum_eco_freeze,excepted_endpoints,3412
triangulum_eco_freeze,exceptions,34
triangulum_eco_freeze,hold_slack_ns,0.053279
triangulum_eco_freeze,max_delays_ns,45
triangulum_eco_freeze,period_ns,7.142
triangulum_eco_freeze,power_mw,91.3786
triangulum_eco_freeze,setup_slack_ns,0.014665
triangulum_eco_freeze,synth_cells,59947
triangulum_eco_freeze,timed_endpoints,43312
triangulum_eco_freeze,wire_length_um,3.99418e+06
triangulum_two_lane,bench_cycles_per_sample,14
triangulum_two_lane,bench_ref_to_estimate_cycles,368
triangulum_two_lane,bench_rx_to_can_cycles,3
triangulum_two_lane,cell_area_um2,1.2384e+06
triangulum_two_lane,core_area_um2,3.5804e+06
triangulum_two_lane,die_area_um2,3.65628e+06
triangulum_two_lane,excepted_endpoints,3666
triangulum_two_lane,exceptions,34
triangulum_two_lane,hold_slack_ns,0.074445
triangulum_two_lane,max_delays_ns,45
triangulum_two_lane,period_ns,7.142
triangulum_two_lane,power_mw,114.581
triangulum_two_lane,setup_slack_ns,0.201473
triangulum_two_lane,synth_cells,72456
triangulum_two_lane,timed_endpoints,50863
triangulum_two_lane,wire_length_um,4.91539e+06
triangulum_two_lane_eco_alarm,bench_cycles_per_sample,14
triangulum_two_lane_eco_alarm,bench_ref_to_estimate_cycles,368
triangulum_two_lane_eco_alarm,bench_rx_to_can_cycles,3
triangulum_two_lane_eco_alarm,cell_area_um2,1.2384e+06
triangulum_two_lane_eco_alarm,core_area_um2,3.5804e+06
triangulum_two_lane_eco_alarm,die_area_um2,3.65628e+06
triangulum_two_lane_eco_alarm,excepted_endpoints,3666
triangulum_two_lane_eco_alarm,exceptions,34
triangulum_two_lane_eco_alarm,hold_slack_ns,0.074445
triangulum_two_lane_eco_alarm,max_delays_ns,45
triangulum_two_lane_eco_alarm,period_ns,7.142
triangulum_two_lane_eco_alarm,power_mw,114.586
triangulum_two_lane_eco_alarm,setup_slack_ns,0.200346
triangulum_two_lane_eco_alarm,synth_cells,72333
triangulum_two_lane_eco_alarm,timed_endpoints,50881
triangulum_two_lane_eco_alarm,wire_length_um,4.92516e+06
triangulum_two_lane_lp,bench_cycles_per_sample,14
triangulum_two_lane_lp,bench_ref_to_estimate_cycles,368
triangulum_two_lane_lp,bench_rx_to_can_cycles,3
triangulum_two_lane_lp,cell_area_um2,1.28342e+06
triangulum_two_lane_lp,core_area_um2,3.5804e+06
triangulum_two_lane_lp,die_area_um2,3.65628e+06
triangulum_two_lane_lp,excepted_endpoints,3704
triangulum_two_lane_lp,exceptions,34
triangulum_two_lane_lp,hold_slack_ns,0.075418
triangulum_two_lane_lp,max_delays_ns,45
triangulum_two_lane_lp,period_ns,7.142
triangulum_two_lane_lp,power_mw,81.9665
triangulum_two_lane_lp,setup_slack_ns,0.226613
triangulum_two_lane_lp,synth_cells,72599
triangulum_two_lane_lp,timed_endpoints,51160
triangulum_two_lane_lp,wire_length_um,5.08509e+06
triangulum_two_lane_lp_mbist,bench_cycles_per_sample,14
triangulum_two_lane_lp_mbist,bench_mbist_cycles,12296
triangulum_two_lane_lp_mbist,bench_mbist_from_ns,141382
triangulum_two_lane_lp_mbist,bench_mbist_to_ns,228129
triangulum_two_lane_lp_mbist,bench_ref_to_estimate_cycles,368
triangulum_two_lane_lp_mbist,bench_rx_to_can_cycles,3
triangulum_two_lane_lp_mbist,cell_area_um2,1.32203e+06
triangulum_two_lane_lp_mbist,core_area_um2,3.5804e+06
triangulum_two_lane_lp_mbist,die_area_um2,3.65628e+06
triangulum_two_lane_lp_mbist,excepted_endpoints,5371
triangulum_two_lane_lp_mbist,exceptions,36
triangulum_two_lane_lp_mbist,hold_slack_ns,0.074503
triangulum_two_lane_lp_mbist,max_delays_ns,61.665
triangulum_two_lane_lp_mbist,period_ns,7.142
triangulum_two_lane_lp_mbist,power_mw,83.0381
triangulum_two_lane_lp_mbist,setup_slack_ns,0.145038
triangulum_two_lane_lp_mbist,synth_cells,73968
triangulum_two_lane_lp_mbist,timed_endpoints,58737
triangulum_two_lane_lp_mbist,wire_length_um,5.39436e+06
