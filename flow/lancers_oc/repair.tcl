# Setup repair on the legal placement
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(COMMON_DIR)/clock_gates.tcl
source $::env(TOP_FLOW_DIR)/off_macros.tcl

# Repair with the clock gates clocked early, as after resizing
clock_gates_early_latency $::env(CLOCK_GATE_EARLY_PS)
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)

# Legalize the new cells
top_cells_off_macros
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_6_place_repair_timing.sdc
