# Setup repair on the legal placement

# Legalizing moves cells off the spots that the first repair timed, which cost the long SRAM control nets of
# the bank 30 ps. Repair again, and legalize what this adds.
source $::env(COMMON_DIR)/clock_gates.tcl
clock_gates_early_latency $::env(CLOCK_GATE_EARLY_PS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 931 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
