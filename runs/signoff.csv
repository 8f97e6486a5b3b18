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
