name,figure,value
scheat_ilx,bench_cycles,7755
scheat_ilx,bench_lane_words_per_kcycle,750
scheat_ilx,bench_latency_cycles,8
scheat_ilx,bench_words_lost,0
scheat_ilx,cell_area_um2,9416.38
scheat_ilx,core_area_um2,22208.7
scheat_ilx,die_area_um2,23958.8
scheat_ilx,excepted_endpoints,1644
scheat_ilx,exceptions,14
scheat_ilx,hold_slack_ns,0.004866
scheat_ilx,max_delays_ns,0.941176
scheat_ilx,period_ns,0.941176
scheat_ilx,power_mw,119.895
scheat_ilx,setup_slack_ns,0.050209
scheat_ilx,synth_cells,44907
scheat_ilx,timed_endpoints,49650
scheat_ilx,wire_length_um,546451
scheat_ilx_a1,bench_cycles,7755
scheat_ilx_a1,bench_lane_words_per_kcycle,750
scheat_ilx_a1,bench_latency_cycles,8
scheat_ilx_a1,bench_words_lost,0
scheat_ilx_a1,cell_area_um2,9416.39
scheat_ilx_a1,core_area_um2,22208.7
scheat_ilx_a1,die_area_um2,23958.8
scheat_ilx_a1,excepted_endpoints,1644
scheat_ilx_a1,exceptions,14
scheat_ilx_a1,hold_slack_ns,0.005379
scheat_ilx_a1,max_delays_ns,0.941176
scheat_ilx_a1,period_ns,0.941176
scheat_ilx_a1,power_mw,119.889
scheat_ilx_a1,setup_slack_ns,0.050249
scheat_ilx_a1,synth_cells,44886
scheat_ilx_a1,timed_endpoints,49650
scheat_ilx_a1,wire_length_um,546469
scheat_ilx_a2,bench_cycles,7755
scheat_ilx_a2,bench_lane_words_per_kcycle,750
scheat_ilx_a2,bench_latency_cycles,8
scheat_ilx_a2,bench_words_lost,0
scheat_ilx_a2,cell_area_um2,9378.32
scheat_ilx_a2,core_area_um2,22208.7
scheat_ilx_a2,die_area_um2,23958.8
scheat_ilx_a2,excepted_endpoints,1644
scheat_ilx_a2,exceptions,14
scheat_ilx_a2,hold_slack_ns,0.00504
scheat_ilx_a2,max_delays_ns,0.941176
scheat_ilx_a2,period_ns,0.941176
scheat_ilx_a2,power_mw,120.494
scheat_ilx_a2,setup_slack_ns,0.031154
scheat_ilx_a2,synth_cells,44614
scheat_ilx_a2,timed_endpoints,49650
scheat_ilx_a2,wire_length_um,551875
scheat_ilx_a3,bench_cycles,7755
scheat_ilx_a3,bench_lane_words_per_kcycle,750
scheat_ilx_a3,bench_latency_cycles,8
scheat_ilx_a3,bench_words_lost,0
scheat_ilx_a3,cell_area_um2,9501.38
scheat_ilx_a3,core_area_um2,22208.7
scheat_ilx_a3,die_area_um2,23958.8
scheat_ilx_a3,excepted_endpoints,1644
scheat_ilx_a3,exceptions,14
scheat_ilx_a3,hold_slack_ns,0.003825
scheat_ilx_a3,max_delays_ns,0.941176
scheat_ilx_a3,period_ns,0.941176
scheat_ilx_a3,power_mw,121.066
scheat_ilx_a3,setup_slack_ns,0.050144
scheat_ilx_a3,synth_cells,44528
scheat_ilx_a3,timed_endpoints,49710
scheat_ilx_a3,wire_length_um,546910
scheat_ilx_b2,bench_cycles,7755
scheat_ilx_b2,bench_lane_words_per_kcycle,750
scheat_ilx_b2,bench_latency_cycles,8
scheat_ilx_b2,bench_words_lost,0
scheat_ilx_b2,cell_area_um2,9658.16
scheat_ilx_b2,core_area_um2,22208.7
scheat_ilx_b2,die_area_um2,23958.8
scheat_ilx_b2,excepted_endpoints,1652
scheat_ilx_b2,exceptions,14
scheat_ilx_b2,hold_slack_ns,0.005791
scheat_ilx_b2,max_delays_ns,0.941176
scheat_ilx_b2,period_ns,0.941176
scheat_ilx_b2,power_mw,120.135
scheat_ilx_b2,setup_slack_ns,0.048248
scheat_ilx_b2,synth_cells,45439
scheat_ilx_b2,timed_endpoints,49762
scheat_ilx_b2,wire_length_um,596405
scheat_ilx_b3,bench_cycles,7755
scheat_ilx_b3,bench_lane_words_per_kcycle,750
scheat_ilx_b3,bench_latency_cycles,8
scheat_ilx_b3,bench_words_lost,0
scheat_ilx_b3,cell_area_um2,9552.79
scheat_ilx_b3,core_area_um2,22208.7
scheat_ilx_b3,die_area_um2,23958.8
scheat_ilx_b3,excepted_endpoints,1652
scheat_ilx_b3,exceptions,14
scheat_ilx_b3,hold_slack_ns,0.00584
scheat_ilx_b3,max_delays_ns,0.941176
scheat_ilx_b3,period_ns,0.941176
scheat_ilx_b3,power_mw,120.286
scheat_ilx_b3,setup_slack_ns,0.047415
scheat_ilx_b3,synth_cells,45387
scheat_ilx_b3,timed_endpoints,49766
scheat_ilx_b3,wire_length_um,549986
scheat_ilx_b4,bench_cycles,7755
scheat_ilx_b4,bench_lane_words_per_kcycle,750
scheat_ilx_b4,bench_latency_cycles,8
scheat_ilx_b4,bench_words_lost,0
scheat_ilx_b4,cell_area_um2,9639.57
scheat_ilx_b4,core_area_um2,22208.7
scheat_ilx_b4,die_area_um2,23958.8
scheat_ilx_b4,excepted_endpoints,1652
scheat_ilx_b4,exceptions,14
scheat_ilx_b4,hold_slack_ns,0.005271
scheat_ilx_b4,max_delays_ns,0.941176
scheat_ilx_b4,period_ns,0.941176
scheat_ilx_b4,power_mw,121.014
scheat_ilx_b4,setup_slack_ns,0.032426
scheat_ilx_b4,synth_cells,45425
scheat_ilx_b4,timed_endpoints,49838
scheat_ilx_b4,wire_length_um,558743
scheat_ilx_c0,bench_cycles,7755
scheat_ilx_c0,bench_lane_words_per_kcycle,750
scheat_ilx_c0,bench_latency_cycles,8
scheat_ilx_c0,bench_words_lost,0
scheat_ilx_c0,cell_area_um2,9772.51
scheat_ilx_c0,core_area_um2,22208.7
scheat_ilx_c0,die_area_um2,23958.8
scheat_ilx_c0,excepted_endpoints,1652
scheat_ilx_c0,exceptions,14
scheat_ilx_c0,hold_slack_ns,0.005149
scheat_ilx_c0,max_delays_ns,0.941176
scheat_ilx_c0,period_ns,0.941176
scheat_ilx_c0,power_mw,87.8225
scheat_ilx_c0,setup_slack_ns,0.043907
scheat_ilx_c0,synth_cells,45587
scheat_ilx_c0,timed_endpoints,50050
scheat_ilx_c0,wire_length_um,555270
scheat_ilx_c1,bench_cycles,7755
scheat_ilx_c1,bench_lane_words_per_kcycle,750
scheat_ilx_c1,bench_latency_cycles,8
scheat_ilx_c1,bench_words_lost,0
scheat_ilx_c1,cell_area_um2,9726.61
scheat_ilx_c1,core_area_um2,22208.7
scheat_ilx_c1,die_area_um2,23958.8
scheat_ilx_c1,excepted_endpoints,1652
scheat_ilx_c1,exceptions,14
scheat_ilx_c1,hold_slack_ns,0.005607
scheat_ilx_c1,max_delays_ns,0.941176
scheat_ilx_c1,period_ns,0.941176
scheat_ilx_c1,power_mw,87.3924
scheat_ilx_c1,setup_slack_ns,0.029889
scheat_ilx_c1,synth_cells,45591
scheat_ilx_c1,timed_endpoints,50050
scheat_ilx_c1,wire_length_um,565306
scheat_ilx_c2,bench_cycles,7755
scheat_ilx_c2,bench_lane_words_per_kcycle,750
scheat_ilx_c2,bench_latency_cycles,8
scheat_ilx_c2,bench_words_lost,0
scheat_ilx_c2,cell_area_um2,9781.24
scheat_ilx_c2,core_area_um2,22208.7
scheat_ilx_c2,die_area_um2,23958.8
scheat_ilx_c2,excepted_endpoints,1652
scheat_ilx_c2,exceptions,14
scheat_ilx_c2,hold_slack_ns,0.005225
scheat_ilx_c2,max_delays_ns,0.941176
scheat_ilx_c2,period_ns,0.941176
scheat_ilx_c2,power_mw,87.7465
scheat_ilx_c2,setup_slack_ns,0.039984
scheat_ilx_c2,synth_cells,45487
scheat_ilx_c2,timed_endpoints,50122
scheat_ilx_c2,wire_length_um,567131
scheat_ilx_eco1,bench_cycles,7755
scheat_ilx_eco1,bench_lane_words_per_kcycle,750
scheat_ilx_eco1,bench_latency_cycles,8
scheat_ilx_eco1,bench_words_lost,0
scheat_ilx_eco1,cell_area_um2,9490.44
scheat_ilx_eco1,core_area_um2,22208.7
scheat_ilx_eco1,die_area_um2,23958.8
scheat_ilx_eco1,excepted_endpoints,1644
scheat_ilx_eco1,exceptions,14
scheat_ilx_eco1,hold_slack_ns,0.0055
scheat_ilx_eco1,max_delays_ns,0.941176
scheat_ilx_eco1,period_ns,0.941176
scheat_ilx_eco1,power_mw,120.053
scheat_ilx_eco1,setup_slack_ns,0.048417
scheat_ilx_eco1,synth_cells,45763
scheat_ilx_eco1,timed_endpoints,49714
scheat_ilx_eco1,wire_length_um,567088
scheat_ilx_eco2,bench_cycles,7755
scheat_ilx_eco2,bench_lane_words_per_kcycle,750
scheat_ilx_eco2,bench_latency_cycles,8
scheat_ilx_eco2,bench_words_lost,0
scheat_ilx_eco2,cell_area_um2,9658.16
scheat_ilx_eco2,core_area_um2,22208.7
scheat_ilx_eco2,die_area_um2,23958.8
scheat_ilx_eco2,excepted_endpoints,1652
scheat_ilx_eco2,exceptions,14
scheat_ilx_eco2,hold_slack_ns,0.005518
scheat_ilx_eco2,max_delays_ns,0.941176
scheat_ilx_eco2,period_ns,0.941176
scheat_ilx_eco2,power_mw,120.139
scheat_ilx_eco2,setup_slack_ns,0.048248
scheat_ilx_eco2,synth_cells,45702
scheat_ilx_eco2,timed_endpoints,49762
scheat_ilx_eco2,wire_length_um,596217
scheat_ilx_eco3,bench_cycles,7755
scheat_ilx_eco3,bench_lane_words_per_kcycle,750
scheat_ilx_eco3,bench_latency_cycles,8
scheat_ilx_eco3,bench_words_lost,0
scheat_ilx_eco3,cell_area_um2,9658.16
scheat_ilx_eco3,core_area_um2,22208.7
scheat_ilx_eco3,die_area_um2,23958.8
scheat_ilx_eco3,excepted_endpoints,1652
scheat_ilx_eco3,exceptions,14
scheat_ilx_eco3,hold_slack_ns,0.005518
scheat_ilx_eco3,max_delays_ns,0.941176
scheat_ilx_eco3,period_ns,0.941176
scheat_ilx_eco3,power_mw,120.146
scheat_ilx_eco3,setup_slack_ns,0.047484
scheat_ilx_eco3,synth_cells,45561
scheat_ilx_eco3,timed_endpoints,49762
scheat_ilx_eco3,wire_length_um,597416
