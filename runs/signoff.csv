name,figure,value
triangulum,bench_cycles_per_sample,14
triangulum,bench_ref_to_estimate_cycles,421
triangulum,bench_rx_to_can_cycles,3
triangulum,cell_area_um2,1.01855e+06
triangulum,core_area_um2,3.27239e+06
triangulum,die_area_um2,3.34495e+06
triangulum,excepted_endpoints,3471
triangulum,exceptions,34
triangulum,hold_slack_ns,0.078792
triangulum,max_delays_ns,45
triangulum,period_ns,7.142
triangulum,power_mw,90.837
triangulum,setup_slack_ns,0.087443
triangulum,synth_cells,59867
triangulum,timed_endpoints,43408
triangulum,wire_length_um,3.94581e+06
triangulum_eco_freeze,bench_cycles_per_sample,14
triangulum_eco_freeze,bench_ref_to_estimate_cycles,421
triangulum_eco_freeze,bench_rx_to_can_cycles,3
triangulum_eco_freeze,cell_area_um2,1.0187e+06
triangulum_eco_freeze,core_area_um2,3.27239e+06
triangulum_eco_freeze,die_area_um2,3.34495e+06
triangulum_eco_freeze,excepted_endpoints,3482
triangulum_eco_freeze,exceptions,34
triangulum_eco_freeze,hold_slack_ns,0.078792
triangulum_eco_freeze,max_delays_ns,45
triangulum_eco_freeze,period_ns,7.142
triangulum_eco_freeze,power_mw,90.8451
triangulum_eco_freeze,setup_slack_ns,0.08747
triangulum_eco_freeze,synth_cells,59795
triangulum_eco_freeze,timed_endpoints,43417
triangulum_eco_freeze,wire_length_um,3.94829e+06
triangulum_two_lane,bench_cycles_per_sample,14
triangulum_two_lane,bench_ref_to_estimate_cycles,368
triangulum_two_lane,bench_rx_to_can_cycles,3
triangulum_two_lane,cell_area_um2,1.23548e+06
triangulum_two_lane,core_area_um2,3.5804e+06
triangulum_two_lane,die_area_um2,3.65628e+06
triangulum_two_lane,excepted_endpoints,3736
triangulum_two_lane,exceptions,34
triangulum_two_lane,hold_slack_ns,0.075786
triangulum_two_lane,max_delays_ns,45
triangulum_two_lane,period_ns,7.142
triangulum_two_lane,power_mw,114.946
triangulum_two_lane,setup_slack_ns,0.379158
triangulum_two_lane,synth_cells,72274
triangulum_two_lane,timed_endpoints,50968
triangulum_two_lane,wire_length_um,4.9345e+06
triangulum_two_lane_eco_alarm,bench_cycles_per_sample,14
triangulum_two_lane_eco_alarm,bench_ref_to_estimate_cycles,368
triangulum_two_lane_eco_alarm,bench_rx_to_can_cycles,3
triangulum_two_lane_eco_alarm,cell_area_um2,1.23548e+06
triangulum_two_lane_eco_alarm,core_area_um2,3.5804e+06
triangulum_two_lane_eco_alarm,die_area_um2,3.65628e+06
triangulum_two_lane_eco_alarm,excepted_endpoints,3736
triangulum_two_lane_eco_alarm,exceptions,34
triangulum_two_lane_eco_alarm,hold_slack_ns,0.075786
triangulum_two_lane_eco_alarm,max_delays_ns,45
triangulum_two_lane_eco_alarm,period_ns,7.142
triangulum_two_lane_eco_alarm,power_mw,114.948
triangulum_two_lane_eco_alarm,setup_slack_ns,0.37671
triangulum_two_lane_eco_alarm,synth_cells,72231
triangulum_two_lane_eco_alarm,timed_endpoints,50986
triangulum_two_lane_eco_alarm,wire_length_um,4.94474e+06
triangulum_two_lane_lp,bench_cycles_per_sample,14
triangulum_two_lane_lp,bench_ref_to_estimate_cycles,368
triangulum_two_lane_lp,bench_rx_to_can_cycles,3
triangulum_two_lane_lp,cell_area_um2,1.2799e+06
triangulum_two_lane_lp,core_area_um2,3.5804e+06
triangulum_two_lane_lp,die_area_um2,3.65628e+06
triangulum_two_lane_lp,excepted_endpoints,3784
triangulum_two_lane_lp,exceptions,34
triangulum_two_lane_lp,hold_slack_ns,0.07549
triangulum_two_lane_lp,max_delays_ns,45
triangulum_two_lane_lp,period_ns,7.142
triangulum_two_lane_lp,power_mw,81.7808
triangulum_two_lane_lp,setup_slack_ns,0.073916
triangulum_two_lane_lp,synth_cells,72526
triangulum_two_lane_lp,timed_endpoints,51268
triangulum_two_lane_lp,wire_length_um,5.0043e+06
triangulum_two_lane_lp_mbist,bench_cycles_per_sample,14
triangulum_two_lane_lp_mbist,bench_mbist_cycles,12296
triangulum_two_lane_lp_mbist,bench_mbist_from_ns,141382
triangulum_two_lane_lp_mbist,bench_mbist_to_ns,228129
triangulum_two_lane_lp_mbist,bench_ref_to_estimate_cycles,368
triangulum_two_lane_lp_mbist,bench_rx_to_can_cycles,3
triangulum_two_lane_lp_mbist,cell_area_um2,1.32283e+06
triangulum_two_lane_lp_mbist,core_area_um2,3.5804e+06
triangulum_two_lane_lp_mbist,die_area_um2,3.65628e+06
triangulum_two_lane_lp_mbist,excepted_endpoints,5431
triangulum_two_lane_lp_mbist,exceptions,36
triangulum_two_lane_lp_mbist,hold_slack_ns,0.074242
triangulum_two_lane_lp_mbist,max_delays_ns,61.665
triangulum_two_lane_lp_mbist,period_ns,7.142
triangulum_two_lane_lp_mbist,power_mw,82.6019
triangulum_two_lane_lp_mbist,setup_slack_ns,0.42073
triangulum_two_lane_lp_mbist,synth_cells,73754
triangulum_two_lane_lp_mbist,timed_endpoints,58839
triangulum_two_lane_lp_mbist,wire_length_um,5.39682e+06
