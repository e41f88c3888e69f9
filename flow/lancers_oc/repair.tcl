# Setup repair on the legal placement

source $::env(COMMON_DIR)/clock_gates.tcl
source $::env(TOP_FLOW_DIR)/off_macros.tcl

# Repair with the clock gates clocked early, as after resizing
clock_gates_early_latency $::env(CLOCK_GATE_EARLY_PS)
estimate_parasitics -placement
report_worst_slack -max
repair_timing_helper -setup

# Legalize the new cells
# Repair buffers on the nets that cross a bank can land on it, out of the legalizer's reach.
top_cells_off_macros
detailed_placement
optimize_mirroring
check_placement -verbose
source $::env(TOP_FLOW_DIR)/supply.tcl
estimate_parasitics -placement
report_worst_slack -max
report_tns
