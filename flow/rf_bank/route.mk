# Bank clock tree, routing and finishing settings

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
include $(COMMON_DIR)/route.mk

# Repair margins
# The tree's repair keeps no setup margin, so that its hold buffers may take what setup leaves. The global
# route's repair keeps 30 ps for detailed routing, which cost the write data 28 ps in rf_bank-9, and repairs
# hold after setup (groute_repair.tcl).
export SETUP_SLACK_MARGIN = 0
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/groute_repair.tcl
export GROUTE_SETUP_MARGIN = 30

# The SRAM has no layout, so the GDS keeps its outline empty
export GDS_ALLOW_EMPTY = fakeram_256x64
