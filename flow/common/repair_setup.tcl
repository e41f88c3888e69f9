# Setup repair after placement

source $::env(COMMON_DIR)/clock_gates.tcl
clock_gates_report
clock_gates_early_latency $::env(CLOCK_GATE_EARLY_PS)

estimate_parasitics -placement
report_worst_slack -max
repair_timing_helper -setup
report_worst_slack -max
report_tns
