# Clock tree preparation

source $::env(COMMON_DIR)/clock_tree.tcl

# Time clock wires on M5
# The platform's clock wire estimate is 51 ohm/um, and the router puts the tree on M4 and above, where M5 has 19.
set_wire_rc -clock -layer M5

clock_tree_detach_macros clk
