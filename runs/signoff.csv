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
scheat_ilx_eco1,bench_cycles,7755
scheat_ilx_eco1,bench_lane_words_per_kcycle,750
scheat_ilx_eco1,bench_latency_cycles,8
scheat_ilx_eco1,bench_words_lost,0
scheat_ilx_eco1,cell_area_um2,9490.15
scheat_ilx_eco1,core_area_um2,22208.7
scheat_ilx_eco1,die_area_um2,23958.8
scheat_ilx_eco1,excepted_endpoints,1644
scheat_ilx_eco1,exceptions,14
scheat_ilx_eco1,hold_slack_ns,0.004435
scheat_ilx_eco1,max_delays_ns,0.941176
scheat_ilx_eco1,period_ns,0.941176
scheat_ilx_eco1,power_mw,120.053
scheat_ilx_eco1,setup_slack_ns,0.048439
scheat_ilx_eco1,synth_cells,45763
scheat_ilx_eco1,timed_endpoints,49714
scheat_ilx_eco1,wire_length_um,567085
scheat_ilx_eco2,bench_cycles,7755
scheat_ilx_eco2,bench_lane_words_per_kcycle,750
scheat_ilx_eco2,bench_latency_cycles,8
scheat_ilx_eco2,bench_words_lost,0
scheat_ilx_eco2,cell_area_um2,9571.9
scheat_ilx_eco2,core_area_um2,22208.7
scheat_ilx_eco2,die_area_um2,23958.8
scheat_ilx_eco2,excepted_endpoints,1652
scheat_ilx_eco2,exceptions,14
scheat_ilx_eco2,hold_slack_ns,0.003892
scheat_ilx_eco2,max_delays_ns,0.941176
scheat_ilx_eco2,period_ns,0.941176
scheat_ilx_eco2,power_mw,120.138
scheat_ilx_eco2,setup_slack_ns,0.048405
scheat_ilx_eco2,synth_cells,45702
scheat_ilx_eco2,timed_endpoints,49762
scheat_ilx_eco2,wire_length_um,595617
