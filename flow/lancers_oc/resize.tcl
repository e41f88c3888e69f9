# Setup repair after resizing, with supplies connected
source $::env(TOP_FLOW_DIR)/derate.tcl
source $::env(COMMON_DIR)/repair_setup.tcl
source $::env(TOP_FLOW_DIR)/supply.tcl
