name,figure,value
multicast_table,bench_lookups_per_cycle,5.593
multicast_table,bench_update_latency_max,17
multicast_table,cell_area_um2,7558.11
multicast_table,core_area_um2,60049.8
multicast_table,die_area_um2,62513.2
multicast_table,excepted_endpoints,0
multicast_table,exceptions,2
multicast_table,hold_slack_ns,0.013578
multicast_table,period_ns,1.111
multicast_table,power_mw,80.8899
multicast_table,setup_slack_ns,0.133822
multicast_table,synth_cells,32290
multicast_table,timed_endpoints,42216
multicast_table,wire_length_um,1.17756e+06
multicast_table_b0,bench_lookups_per_cycle,5.593
multicast_table_b0,bench_update_latency_max,14
multicast_table_b0,cell_area_um2,7611.91
multicast_table_b0,core_area_um2,60049.8
multicast_table_b0,die_area_um2,62513.2
multicast_table_b0,excepted_endpoints,0
multicast_table_b0,exceptions,2
multicast_table_b0,hold_slack_ns,0.013338
multicast_table_b0,period_ns,1.111
multicast_table_b0,power_mw,80.9554
multicast_table_b0,setup_slack_ns,0.07306
multicast_table_b0,synth_cells,32501
multicast_table_b0,timed_endpoints,42228
multicast_table_b0,wire_length_um,1.18213e+06
multicast_table_b0_1ghz,bench_lookups_per_cycle,5.593
multicast_table_b0_1ghz,bench_update_latency_max,14
multicast_table_b0_1ghz,cell_area_um2,7461.77
multicast_table_b0_1ghz,core_area_um2,60049.8
multicast_table_b0_1ghz,die_area_um2,62513.2
multicast_table_b0_1ghz,excepted_endpoints,0
multicast_table_b0_1ghz,exceptions,2
multicast_table_b0_1ghz,hold_slack_ns,0.014766
multicast_table_b0_1ghz,period_ns,1
multicast_table_b0_1ghz,power_mw,88.6899
multicast_table_b0_1ghz,setup_slack_ns,0.0262
multicast_table_b0_1ghz,synth_cells,32775
multicast_table_b0_1ghz,timed_endpoints,42228
multicast_table_b0_1ghz,wire_length_um,1.20116e+06
multicast_table_b0_compact,bench_lookups_per_cycle,5.593
multicast_table_b0_compact,bench_update_latency_max,14
multicast_table_b0_compact,cell_area_um2,7019.29
multicast_table_b0_compact,core_area_um2,50950.6
multicast_table_b0_compact,die_area_um2,53136.2
multicast_table_b0_compact,excepted_endpoints,0
multicast_table_b0_compact,exceptions,2
multicast_table_b0_compact,hold_slack_ns,0.020183
multicast_table_b0_compact,period_ns,1.111
multicast_table_b0_compact,power_mw,79.2437
multicast_table_b0_compact,setup_slack_ns,0.097863
multicast_table_b0_compact,synth_cells,32501
multicast_table_b0_compact,timed_endpoints,42228
multicast_table_b0_compact,wire_length_um,1.13398e+06
multicast_table_b0_lp,bench_lookups_per_cycle,5.593
multicast_table_b0_lp,bench_update_latency_max,14
multicast_table_b0_lp,cell_area_um2,6940.62
multicast_table_b0_lp,core_area_um2,60049.8
multicast_table_b0_lp,die_area_um2,62513.2
multicast_table_b0_lp,excepted_endpoints,0
multicast_table_b0_lp,exceptions,2
multicast_table_b0_lp,hold_slack_ns,0.020436
multicast_table_b0_lp,period_ns,1.111
multicast_table_b0_lp,power_mw,79.3146
multicast_table_b0_lp,setup_slack_ns,0.08445
multicast_table_b0_lp,synth_cells,32501
multicast_table_b0_lp,timed_endpoints,42228
multicast_table_b0_lp,wire_length_um,1.1758e+06
multicast_table_c0,bench_lookups_per_cycle,5.593
multicast_table_c0,bench_lookups_per_cycle_t1,5.569
multicast_table_c0,bench_lookups_per_cycle_t7,5.577
multicast_table_c0,bench_update_latency_max,14
multicast_table_c0,bench_update_latency_max_agerandom,18
multicast_table_c0,bench_update_latency_max_t1,8
multicast_table_c0,bench_update_latency_max_t2,12
multicast_table_c0,bench_update_latency_max_t3,13
multicast_table_c0,bench_update_latency_max_t5,16
multicast_table_c0,bench_update_latency_max_t6,18
multicast_table_c0,bench_update_latency_max_t7,14
multicast_table_c0,bench_workload_end_ns,12324.3
multicast_table_c0,cell_area_um2,7619.49
multicast_table_c0,core_area_um2,60049.8
multicast_table_c0,die_area_um2,62513.2
multicast_table_c0,excepted_endpoints,0
multicast_table_c0,exceptions,2
multicast_table_c0,hold_slack_ns,0.013182
multicast_table_c0,period_ns,1.111
multicast_table_c0,power_mw,80.9706
multicast_table_c0,setup_slack_ns,0.072925
multicast_table_c0,synth_cells,32760
multicast_table_c0,timed_endpoints,42244
multicast_table_c0,wire_length_um,1.18359e+06
multicast_table_c0_ram64,bench_lookups_per_cycle,5.593
multicast_table_c0_ram64,bench_lookups_per_cycle_t1,5.569
multicast_table_c0_ram64,bench_lookups_per_cycle_t7,5.577
multicast_table_c0_ram64,bench_update_latency_max,14
multicast_table_c0_ram64,bench_update_latency_max_agerandom,18
multicast_table_c0_ram64,bench_update_latency_max_t1,8
multicast_table_c0_ram64,bench_update_latency_max_t2,12
multicast_table_c0_ram64,bench_update_latency_max_t3,13
multicast_table_c0_ram64,bench_update_latency_max_t5,16
multicast_table_c0_ram64,bench_update_latency_max_t6,18
multicast_table_c0_ram64,bench_update_latency_max_t7,14
multicast_table_c0_ram64,bench_workload_end_ns,12324.3
multicast_table_c0_ram64,cell_area_um2,6942.02
multicast_table_c0_ram64,core_area_um2,60049.8
multicast_table_c0_ram64,die_area_um2,62513.2
multicast_table_c0_ram64,excepted_endpoints,0
multicast_table_c0_ram64,exceptions,2
multicast_table_c0_ram64,hold_slack_ns,0.014797
multicast_table_c0_ram64,period_ns,1.111
multicast_table_c0_ram64,power_mw,145.333
multicast_table_c0_ram64,setup_slack_ns,0.054172
multicast_table_c0_ram64,synth_cells,32487
multicast_table_c0_ram64,timed_endpoints,42564
multicast_table_c0_ram64,wire_length_um,1.16731e+06
