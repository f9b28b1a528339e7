name,figure,value
valemount_des,bench_drain_cycles,480
valemount_des,bench_slot_latency_ns,230.9
valemount_des,cell_area_um2,543362
valemount_des,core_area_um2,8.2053e+06
valemount_des,die_area_um2,8.2305e+06
valemount_des,excepted_endpoints,24484
valemount_des,exceptions,21
valemount_des,hold_slack_ns,0.073424
valemount_des,max_delays_ns,13.333
valemount_des,period_ns,13.333
valemount_des,power_mw,96.6322
valemount_des,setup_slack_ns,0.22689
valemount_des,synth_cells,38865
valemount_des,timed_endpoints,38569
valemount_des,wire_length_um,2.77435e+06
