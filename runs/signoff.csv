name,figure,value
valemount_des,bench_drain_cycles,480
valemount_des,bench_slot_latency_ns,230.9
valemount_des,cell_area_um2,541820
valemount_des,core_area_um2,8.2053e+06
valemount_des,die_area_um2,8.2305e+06
valemount_des,excepted_endpoints,23958
valemount_des,exceptions,23
valemount_des,hold_slack_ns,0.037894
valemount_des,max_delays_ns,13.333
valemount_des,period_ns,13.333
valemount_des,power_mw,97.2538
valemount_des,setup_slack_ns,1.36721
valemount_des,synth_cells,37419
valemount_des,timed_endpoints,38004
valemount_des,wire_length_um,2.71809e+06
valemount_des_90,bench_drain_cycles,480
valemount_des_90,bench_slot_latency_ns,227.8
valemount_des_90,cell_area_um2,541820
valemount_des_90,core_area_um2,8.2053e+06
valemount_des_90,die_area_um2,8.2305e+06
valemount_des_90,excepted_endpoints,23958
valemount_des_90,exceptions,23
valemount_des_90,hold_slack_ns,0.037894
valemount_des_90,max_delays_ns,11.111
valemount_des_90,period_ns,11.111
valemount_des_90,power_mw,99.3118
valemount_des_90,setup_slack_ns,0.322209
valemount_des_90,synth_cells,37419
valemount_des_90,timed_endpoints,38004
valemount_des_90,wire_length_um,2.71809e+06
valemount_des_compact,bench_drain_cycles,480
valemount_des_compact,bench_slot_latency_ns,230.9
valemount_des_compact,cell_area_um2,543016
valemount_des_compact,core_area_um2,7.36286e+06
valemount_des_compact,die_area_um2,7.3873e+06
valemount_des_compact,excepted_endpoints,23944
valemount_des_compact,exceptions,23
valemount_des_compact,hold_slack_ns,0.071248
valemount_des_compact,max_delays_ns,13.333
valemount_des_compact,period_ns,13.333
valemount_des_compact,power_mw,97.353
valemount_des_compact,setup_slack_ns,1.10852
valemount_des_compact,synth_cells,37419
valemount_des_compact,timed_endpoints,37996
valemount_des_compact,wire_length_um,2.72563e+06
valemount_des_compact_90,bench_drain_cycles,480
valemount_des_compact_90,bench_slot_latency_ns,227.8
valemount_des_compact_90,cell_area_um2,543016
valemount_des_compact_90,core_area_um2,7.36286e+06
valemount_des_compact_90,die_area_um2,7.3873e+06
valemount_des_compact_90,excepted_endpoints,23944
valemount_des_compact_90,exceptions,23
valemount_des_compact_90,hold_slack_ns,0.071248
valemount_des_compact_90,max_delays_ns,11.111
valemount_des_compact_90,period_ns,11.111
valemount_des_compact_90,power_mw,99.434
valemount_des_compact_90,setup_slack_ns,0.063515
valemount_des_compact_90,synth_cells,37419
valemount_des_compact_90,timed_endpoints,37996
valemount_des_compact_90,wire_length_um,2.72563e+06
