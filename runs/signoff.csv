name,figure,value
valemount_des,bench_drain_cycles,480
valemount_des,bench_slot_latency_ns,230.9
valemount_des,cell_area_um2,538449
valemount_des,core_area_um2,8.2053e+06
valemount_des,die_area_um2,8.2305e+06
valemount_des,excepted_endpoints,24462
valemount_des,exceptions,21
valemount_des,hold_slack_ns,0.071191
valemount_des,max_delays_ns,13.333
valemount_des,period_ns,13.333
valemount_des,power_mw,140.003
valemount_des,setup_slack_ns,0.245581
valemount_des,synth_cells,38828
valemount_des,timed_endpoints,38482
valemount_des,wire_length_um,2.66471e+06
