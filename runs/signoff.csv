name,figure,value
triangulum,bench_cycles_per_sample,14
triangulum,bench_ref_to_estimate_cycles,421
triangulum,bench_rx_to_can_cycles,3
triangulum,cell_area_um2,1.02024e+06
triangulum,core_area_um2,3.27239e+06
triangulum,die_area_um2,3.34495e+06
triangulum,excepted_endpoints,3461
triangulum,exceptions,34
triangulum,hold_slack_ns,0.07628
triangulum,max_delays_ns,45
triangulum,period_ns,7.142
triangulum,power_mw,90.9373
triangulum,setup_slack_ns,0.18368
triangulum,synth_cells,59893
triangulum,timed_endpoints,43405
triangulum,wire_length_um,3.99503e+06
triangulum_eco_freeze,bench_cycles_per_sample,14
triangulum_eco_freeze,bench_ref_to_estimate_cycles,421
triangulum_eco_freeze,bench_rx_to_can_cycles,3
triangulum_eco_freeze,cell_area_um2,1.02039e+06
triangulum_eco_freeze,core_area_um2,3.27239e+06
triangulum_eco_freeze,die_area_um2,3.34495e+06
triangulum_eco_freeze,excepted_endpoints,3472
triangulum_eco_freeze,exceptions,34
triangulum_eco_freeze,hold_slack_ns,0.07628
triangulum_eco_freeze,max_delays_ns,45
triangulum_eco_freeze,period_ns,7.142
triangulum_eco_freeze,power_mw,90.964
triangulum_eco_freeze,setup_slack_ns,0.083999
triangulum_eco_freeze,synth_cells,59828
triangulum_eco_freeze,timed_endpoints,43414
triangulum_eco_freeze,wire_length_um,3.99838e+06
triangulum_two_lane,bench_cycles_per_sample,14
triangulum_two_lane,bench_ref_to_estimate_cycles,368
triangulum_two_lane,bench_rx_to_can_cycles,3
triangulum_two_lane,cell_area_um2,1.23595e+06
triangulum_two_lane,core_area_um2,3.5804e+06
triangulum_two_lane,die_area_um2,3.65628e+06
triangulum_two_lane,excepted_endpoints,3716
triangulum_two_lane,exceptions,34
triangulum_two_lane,hold_slack_ns,0.069022
triangulum_two_lane,max_delays_ns,45
triangulum_two_lane,period_ns,7.142
triangulum_two_lane,power_mw,115.353
triangulum_two_lane,setup_slack_ns,0.067349
triangulum_two_lane,synth_cells,72001
triangulum_two_lane,timed_endpoints,50962
triangulum_two_lane,wire_length_um,4.97491e+06
triangulum_two_lane_eco_alarm,bench_cycles_per_sample,14
triangulum_two_lane_eco_alarm,bench_ref_to_estimate_cycles,368
triangulum_two_lane_eco_alarm,bench_rx_to_can_cycles,3
triangulum_two_lane_eco_alarm,cell_area_um2,1.23595e+06
triangulum_two_lane_eco_alarm,core_area_um2,3.5804e+06
triangulum_two_lane_eco_alarm,die_area_um2,3.65628e+06
triangulum_two_lane_eco_alarm,excepted_endpoints,3716
triangulum_two_lane_eco_alarm,exceptions,34
triangulum_two_lane_eco_alarm,hold_slack_ns,0.068997
triangulum_two_lane_eco_alarm,max_delays_ns,45
triangulum_two_lane_eco_alarm,period_ns,7.142
triangulum_two_lane_eco_alarm,power_mw,115.356
triangulum_two_lane_eco_alarm,setup_slack_ns,0.060449
triangulum_two_lane_eco_alarm,synth_cells,72434
triangulum_two_lane_eco_alarm,timed_endpoints,50980
triangulum_two_lane_eco_alarm,wire_length_um,4.98498e+06
triangulum_two_lane_lp,bench_cycles_per_sample,14
triangulum_two_lane_lp,bench_ref_to_estimate_cycles,368
triangulum_two_lane_lp,bench_rx_to_can_cycles,3
triangulum_two_lane_lp,cell_area_um2,1.27748e+06
triangulum_two_lane_lp,core_area_um2,3.5804e+06
triangulum_two_lane_lp,die_area_um2,3.65628e+06
triangulum_two_lane_lp,excepted_endpoints,3774
triangulum_two_lane_lp,exceptions,34
triangulum_two_lane_lp,hold_slack_ns,0.074556
triangulum_two_lane_lp,max_delays_ns,45
triangulum_two_lane_lp,period_ns,7.142
triangulum_two_lane_lp,power_mw,81.2564
triangulum_two_lane_lp,setup_slack_ns,0.108334
triangulum_two_lane_lp,synth_cells,72710
triangulum_two_lane_lp,timed_endpoints,51265
triangulum_two_lane_lp,wire_length_um,5.0721e+06
triangulum_two_lane_lp_mbist,bench_cycles_per_sample,14
triangulum_two_lane_lp_mbist,bench_mbist_cycles,12296
triangulum_two_lane_lp_mbist,bench_mbist_from_ns,141382
triangulum_two_lane_lp_mbist,bench_mbist_to_ns,228129
triangulum_two_lane_lp_mbist,bench_ref_to_estimate_cycles,368
triangulum_two_lane_lp_mbist,bench_rx_to_can_cycles,3
triangulum_two_lane_lp_mbist,cell_area_um2,1.32307e+06
triangulum_two_lane_lp_mbist,core_area_um2,3.5804e+06
triangulum_two_lane_lp_mbist,die_area_um2,3.65628e+06
triangulum_two_lane_lp_mbist,excepted_endpoints,5439
triangulum_two_lane_lp_mbist,exceptions,36
triangulum_two_lane_lp_mbist,hold_slack_ns,0.075031
triangulum_two_lane_lp_mbist,max_delays_ns,61.665
triangulum_two_lane_lp_mbist,period_ns,7.142
triangulum_two_lane_lp_mbist,power_mw,82.5226
triangulum_two_lane_lp_mbist,setup_slack_ns,0.41658
triangulum_two_lane_lp_mbist,synth_cells,73951
triangulum_two_lane_lp_mbist,timed_endpoints,58841
triangulum_two_lane_lp_mbist,wire_length_um,5.44192e+06
