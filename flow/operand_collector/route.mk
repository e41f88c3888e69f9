# Collector clock tree, routing and finishing settings

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
include $(COMMON_DIR)/route.mk

# Clock tree
# The collector's own repair after the tree first slows its read inputs in their port buffers.
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl

# Global routing layers
# The flow reads FASTROUTE_TCL only in its floorplan stage, which keeps the layer adjustments in the database.
# The route stage reads them again, so that they follow flow/operand_collector/fastroute.tcl without a new
# floorplan.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl

# Repair margins
# Hold repair keeps 5 ps in hand here. Every hop input already leaves 10 ps for skew between the levels in its
# minimum delay, and the shared 10 ps took the collector 0.2 points over its utilization.
# Global routing repairs slew to 20% under the limit, because the delay cells that hold repair adds drive their
# loads slowly and detailed routing left some at 355 ps against 320.
export HOLD_SLACK_MARGIN = 5
export SLEW_MARGIN = 20
