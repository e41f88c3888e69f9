# Collector clock tree, routing and finishing settings

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
include $(COMMON_DIR)/route.mk

# Clock tree
# The collector's own repair after the tree first slows its read inputs in their port buffers.
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl
