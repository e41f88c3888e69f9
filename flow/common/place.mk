# Placement settings shared by every level

# Scan chains
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/place_scan.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Repair
# Clock gates are timed 60 ps early until the tree is built, about two buffer stages at the slow corner.
export POST_RESIZE_TCL = $(COMMON_DIR)/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/repair_legal.tcl
export CLOCK_GATE_EARLY_PS = 60

# Hold repair keeps 10 ps in hand, because a block's hold reads 4 to 6 ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10
