# Clock tree completion and timing repair

source $::env(COMMON_DIR)/clock_tree.tcl

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)

clock_tree_attach_macros clk $::env(CLOCK_MACRO_BUFFER) $::env(CLOCK_MACRO_TRUNK)

# Read them again, so that the port budgets count from the registers' mean arrival with the macros on the tree
source $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement
clock_tree_report clk $::env(REPORTS_DIR)/clock_tree.txt
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners, and legalize
# Every partition input needs hold buffers, so the buffer count may reach 40% of the instances.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
