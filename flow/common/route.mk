# Clock tree, routing and finishing settings shared by the partitions

# Clock tree
# The tree's clock wires are timed on M5, where the router puts them, and the upper half of its levels get
# the tree builder's non-default rule. The flow's own repair after the tree is replaced by POST_CTS_TCL, which
# first reads the constraints again so that the port budgets follow the built tree.
export PRE_CTS_TCL = $(COMMON_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(COMMON_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE := $(SDC_FILE)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr half \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_size 16 -sink_clustering_max_diameter 40
# An SRAM's clock pin is 25 fF at the end of a 45 um climb up its pin channel, which BUFx4 drives with 190 ps
# of slew at the slow corner. BUFx12f drives it faster, but its input loads the tree's net that it joins, and
# nine of them moved the registers' arrivals by up to 10 ps and the SRAMs' by up to 60.
export CLOCK_MACRO_BUFFER = BUFx4_ASAP7_75t_L
# Each group of macro buffers hangs on a BUFx12f trunk beside the tree net that it joins, so that its long
# wire loads the trunk and not the registers' tree.
export CLOCK_MACRO_TRUNK = BUFx12f_ASAP7_75t_L

# Supply drop
# signoff judges the drop from the real feed points, so the flow's own analysis is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
