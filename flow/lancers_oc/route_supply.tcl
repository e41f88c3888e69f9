# Supplies of the cells that a routing stage added, and the check that none stands on a via stack's blockage

source $::env(TOP_FLOW_DIR)/supply.tcl
source $::env(TOP_FLOW_DIR)/stack_keepout.tcl
stack_keepout_check
