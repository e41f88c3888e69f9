# Top clock tree, routing and finishing settings

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
include $(COMMON_DIR)/route.mk

# Clock tree
# The tree builder balances the partitions, by the insertion delay of their views, against the top's
# registers. The staging SRAMs and the monitor join the registers' tree afterwards, each through a buffer of
# its own near a tree net within CLOCK_MACRO_REACH um (cts_pre.tcl, cts_post.tcl), and so does a partition
# whose view has no clock tree yet.
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl
export CLOCK_VIEW_LIBS = $(PARTITION_SLOW_LIBS)
export CLOCK_MACRO_REACH = 40
export CLOCK_PARTITION_BUFFER = BUFx12f_ASAP7_75t_L

# Clock wires
# Clock nets route on M5 to M7. M2 to M4 stay free for the band's signal wiring, and the trunks to the
# partitions cross the die above the banks' M1 to M5.
export MIN_CLK_ROUTING_LAYER = M5

# Supplies of the cells that each stage adds
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/supply.tcl
export POST_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/supply.tcl

# Final report
# M8 and M9 carry only the grid, and the platform gives them no resistance.
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_pre.tcl

# Stream
# The partitions' layouts are merged. The staging SRAMs, the monitor and the banks' SRAMs have none.
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = (fakeregfile_64x64|droop_thermal_monitor|fakeram_256x64).*

# Global and detailed route
# The top's global route keeps an overflow at the collector's north-east and south-east corners, where the
# dispatch bus, the east write-bus copy's jogs to the pins over the collector and the staging data meet (9,236
# after five extra iterations and 8,165 after ten on lancers_oc-8, while each iteration grew from one to five
# minutes). It is kept after five iterations (flow/lancers_oc/global_route.tcl, in place of the flow's stage, whose
# incremental routes stop on any overflow), so that the detailed route and sign-off show the failures by class,
# and the detailed route stops after a bounded number of passes. The route keeps the clock tree's repair (setup
# -57 ps, hold -1 ps on lancers_oc-8).
# The detailed route stops after its sixth pass (the iterations count from 0). With twenty allowed on lancers_oc-8,
# passes seven to eleven took the violations only from 3,524 to 2,585, while each pass grew from 8 to 12 minutes,
# most of it in the hot spots.
export DETAILED_ROUTE_END_ITERATION = 5

# Skip the antenna repair after the detailed route
# With the overflow kept, the route ends with violations left, and each round of that repair would route the whole
# top again (five rounds at most). Antennas then stand as sign-off's antenna check finds them.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
