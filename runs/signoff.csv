name,figure,value
datr,bench_lanes,5
datr,bench_pass_cycles,7395
datr,cell_area_um2,6206.66
datr,core_area_um2,42479.2
datr,die_area_um2,44639.6
datr,excepted_endpoints,112
datr,exceptions,17
datr,hold_slack_ns,0.007081
datr,max_delays_ns,13.775
datr,pass_fill_cycles,22.2
datr,period_ns,0.925
datr,power_mw,81.9721
datr,setup_slack_ns,0.027022
datr,synth_cells,36805
datr,timed_endpoints,15832
datr,wire_length_um,315809
datr_eco,bench_lanes,5
datr_eco,bench_pass_cycles,7395
datr_eco,cell_area_um2,5870.29
datr_eco,core_area_um2,42479.2
datr_eco,die_area_um2,44639.6
datr_eco,excepted_endpoints,112
datr_eco,exceptions,17
datr_eco,hold_slack_ns,0.000838
datr_eco,max_delays_ns,13.775
datr_eco,pass_fill_cycles,22.2
datr_eco,period_ns,0.925
datr_eco,power_mw,81.1367
datr_eco,setup_slack_ns,0.028662
datr_eco,synth_cells,36805
datr_eco,timed_endpoints,15728
datr_eco,wire_length_um,315589
