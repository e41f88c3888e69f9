# Top clock tree completion and timing repair

source $::env(TOP_FLOW_DIR)/clock_tree.tcl

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)

# Take the branches of late port registers off their detours, before the SRAMs and the monitor choose their nets
top_clock_shortcut_detours clk $::env(CLOCK_PORT_WINDOW) $::env(CLOCK_DETOUR_REACH)
detailed_placement

top_clock_attach_macros clk

# Bring the early port registers toward the mean
top_clock_delay_port_leaves clk $::env(CLOCK_PORT_WINDOW) $::env(CLOCK_PORT_BUFFER)

# Read them again, so that the port budgets count from the registers' mean arrival with the macros on the tree
source $::env(LEVEL_SDC_FILE)
source $::env(TOP_FLOW_DIR)/derate.tcl
estimate_parasitics -placement
top_clock_report clk $::env(REPORTS_DIR)/clock_tree.txt
top_clock_report hclk $::env(REPORTS_DIR)/clock_tree_hclk.txt
report_clock_skew -setup
top_clock_partition_report clk $::env(REPORTS_DIR)/clock_tree_partitions.txt
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold, and legalize
# Setup is judged at the slow corner and hold at the fast one. Every partition input and the staging SRAMs'
# inputs need hold buffers, so the buffer count may reach 40% of the top's instances.
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 40
source $::env(TOP_FLOW_DIR)/off_macros.tcl
top_cells_off_macros
detailed_placement
check_placement -verbose
source $::env(TOP_FLOW_DIR)/supply.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# No cell on the via stacks' blockages
source $::env(TOP_FLOW_DIR)/stack_keepout.tcl
stack_keepout_check
