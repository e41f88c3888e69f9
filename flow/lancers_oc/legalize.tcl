# Cells off the macros ahead of detailed placement
source $::env(TOP_FLOW_DIR)/off_macros.tcl
top_cells_off_macros
