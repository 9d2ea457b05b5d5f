name,figure,value
datr,bench_lanes,5
datr,bench_pass_cycles,7395
datr,cell_area_um2,5838.34
datr,core_area_um2,42479.2
datr,die_area_um2,44639.6
datr,excepted_endpoints,112
datr,exceptions,17
datr,hold_slack_ns,0.000614
datr,max_delays_ns,13.775
datr,pass_fill_cycles,22.2
datr,period_ns,0.925
datr,power_mw,81.1117
datr,setup_slack_ns,0.028662
datr,synth_cells,36391
datr,timed_endpoints,15648
datr,wire_length_um,304502
