name,figure,value
lancers_oc,bench_alarm_latency_cycles,2
lancers_oc,bench_dispatch_interval_cycles,2.8
lancers_oc,bench_partial_dispatch_interval_cycles,2.6
lancers_oc,bench_partial_return_gbps,563.3
lancers_oc,bench_read_latency_cycles,6
lancers_oc,bench_release_latency_cycles,12
lancers_oc,bench_return_gbps,563.3
lancers_oc,cell_area_um2,3916.51
lancers_oc,core_area_um2,112844
lancers_oc,die_area_um2,112844
lancers_oc,excepted_endpoints,1144
lancers_oc,exceptions,28
lancers_oc,hold_slack_ns,0.004442
lancers_oc,max_delays_ns,0.9
lancers_oc,multicycles,21
lancers_oc,period_ns,0.909
lancers_oc,power_mw,415.251
lancers_oc,setup_slack_ns,0.012695
lancers_oc,synth_cells,17974
lancers_oc,timed_endpoints,44837
lancers_oc,wire_length_um,1.05167e+06
operand_collector,bench_alarm_latency_cycles,2
operand_collector,bench_dispatch_interval_cycles,2.8
operand_collector,bench_partial_dispatch_interval_cycles,2.6
operand_collector,bench_partial_return_gbps,563.3
operand_collector,bench_read_latency_cycles,6
operand_collector,bench_release_latency_cycles,12
operand_collector,bench_return_gbps,563.3
operand_collector,cell_area_um2,5343.22
operand_collector,core_area_um2,10031.2
operand_collector,die_area_um2,10535.7
operand_collector,excepted_endpoints,36
operand_collector,exceptions,8
operand_collector,hold_slack_ns,0.003955
operand_collector,multicycles,21
operand_collector,period_ns,0.909
operand_collector,power_mw,24.0852
operand_collector,setup_slack_ns,0.004775
operand_collector,synth_cells,26070
operand_collector,timed_endpoints,47397
operand_collector,wire_length_um,490453
rf_bank,bench_alarm_latency_cycles,2
rf_bank,bench_dispatch_interval_cycles,2.8
rf_bank,bench_partial_dispatch_interval_cycles,2.6
rf_bank,bench_partial_return_gbps,563.3
rf_bank,bench_read_latency_cycles,6
rf_bank,bench_release_latency_cycles,12
rf_bank,bench_return_gbps,563.3
rf_bank,cell_area_um2,3203.98
rf_bank,core_area_um2,17493.3
rf_bank,die_area_um2,18106
rf_bank,excepted_endpoints,0
rf_bank,exceptions,6
rf_bank,hold_slack_ns,0.00353
rf_bank,period_ns,0.909
rf_bank,power_mw,72.1978
rf_bank,setup_slack_ns,0.009864
rf_bank,synth_cells,15030
rf_bank,timed_endpoints,26499
rf_bank,wire_length_um,272767
