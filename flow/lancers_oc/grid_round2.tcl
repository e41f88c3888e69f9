# Grid changes of the second ECO round
# Two arrays under the 1.6 um M8 rows, six V5 cuts in the rails' stacks, then the copied channel straps and
# the extended rails, which take the six-cut stacks with them.
source $::env(TOP_FLOW_DIR)/grid_arrays.tcl
source $::env(TOP_FLOW_DIR)/grid_cuts.tcl
source $::env(TOP_FLOW_DIR)/grid_channel.tcl
source $::env(TOP_FLOW_DIR)/grid_rails.tcl
