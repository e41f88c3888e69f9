# Setup repair on the legal placement

source $::env(COMMON_DIR)/clock_gates.tcl
source $::env(TOP_FLOW_DIR)/off_macros.tcl
source $::env(TOP_FLOW_DIR)/derate.tcl

# Repair with the clock gates clocked early, as after resizing
# The write bus's cells moved after the resizer had buffered their nets, so the long nets are buffered again first.
clock_gates_early_latency $::env(CLOCK_GATE_EARLY_PS)
estimate_parasitics -placement
repair_design_helper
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

# No cell on the via stacks' blockages
source $::env(TOP_FLOW_DIR)/stack_keepout.tcl
stack_keepout_check
