name,figure,value
valemount_des,bench_drain_cycles,480
valemount_des,bench_slot_latency_ns,230.9
valemount_des,cell_area_um2,544772
valemount_des,core_area_um2,8.2053e+06
valemount_des,die_area_um2,8.2305e+06
valemount_des,excepted_endpoints,24500
valemount_des,exceptions,23
valemount_des,hold_slack_ns,0.086266
valemount_des,max_delays_ns,13.333
valemount_des,period_ns,13.333
valemount_des,power_mw,96.9202
valemount_des,setup_slack_ns,1.41317
valemount_des,synth_cells,38907
valemount_des,timed_endpoints,38578
valemount_des,wire_length_um,2.7169e+06
valemount_des_90,bench_drain_cycles,480
valemount_des_90,bench_slot_latency_ns,227.8
valemount_des_90,cell_area_um2,544772
valemount_des_90,core_area_um2,8.2053e+06
valemount_des_90,die_area_um2,8.2305e+06
valemount_des_90,excepted_endpoints,24500
valemount_des_90,exceptions,23
valemount_des_90,hold_slack_ns,0.086266
valemount_des_90,max_delays_ns,11.111
valemount_des_90,period_ns,11.111
valemount_des_90,power_mw,98.9618
valemount_des_90,setup_slack_ns,0.258828
valemount_des_90,synth_cells,38907
valemount_des_90,timed_endpoints,38578
valemount_des_90,wire_length_um,2.7169e+06
valemount_des_compact,bench_drain_cycles,480
valemount_des_compact,bench_slot_latency_ns,230.9
valemount_des_compact,cell_area_um2,547431
valemount_des_compact,core_area_um2,7.36286e+06
valemount_des_compact,die_area_um2,7.3873e+06
valemount_des_compact,excepted_endpoints,24536
valemount_des_compact,exceptions,23
valemount_des_compact,hold_slack_ns,0.083628
valemount_des_compact,max_delays_ns,13.333
valemount_des_compact,period_ns,13.333
valemount_des_compact,power_mw,97.2298
valemount_des_compact,setup_slack_ns,1.14762
valemount_des_compact,synth_cells,38907
valemount_des_compact,timed_endpoints,38597
valemount_des_compact,wire_length_um,2.75149e+06
valemount_des_compact_90,bench_drain_cycles,480
valemount_des_compact_90,bench_slot_latency_ns,227.8
valemount_des_compact_90,cell_area_um2,547431
valemount_des_compact_90,core_area_um2,7.36286e+06
valemount_des_compact_90,die_area_um2,7.3873e+06
valemount_des_compact_90,excepted_endpoints,24536
valemount_des_compact_90,exceptions,23
valemount_des_compact_90,hold_slack_ns,0.083628
valemount_des_compact_90,max_delays_ns,11.111
valemount_des_compact_90,period_ns,11.111
valemount_des_compact_90,power_mw,99.3292
valemount_des_compact_90,setup_slack_ns,0.065031
valemount_des_compact_90,synth_cells,38907
valemount_des_compact_90,timed_endpoints,38597
valemount_des_compact_90,wire_length_um,2.75149e+06
