name,figure,value
operand_collector,bench_alarm_latency_cycles,2
operand_collector,bench_dispatch_interval_cycles,2.8
operand_collector,bench_partial_dispatch_interval_cycles,2.6
operand_collector,bench_partial_return_gbps,563.3
operand_collector,bench_read_latency_cycles,6
operand_collector,bench_release_latency_cycles,11
operand_collector,bench_return_gbps,563.3
operand_collector,cell_area_um2,4604.33
operand_collector,core_area_um2,7904.17
operand_collector,die_area_um2,8343.67
operand_collector,excepted_endpoints,0
operand_collector,exceptions,6
operand_collector,hold_slack_ns,0.0055
operand_collector,period_ns,0.909
operand_collector,power_mw,14.5481
operand_collector,setup_slack_ns,-0.035624
operand_collector,synth_cells,19424
operand_collector,timed_endpoints,38181
operand_collector,wire_length_um,306398
