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
# Port registers more than 25 ps before the mean get one BUFx4 on their leaf a round, about 20 ps at the slow
# corner, which leaves them within 45.45 ps of it after routing.
export CLOCK_PORT_WINDOW = 25
export CLOCK_PORT_BUFFER = BUFx4_ASAP7_75t_L
# A tree buffer of one load that stands 30 um or more from it, above a leaf of port registers later than the
# window, moves beside its load onto a net of the tree whose driver stands within 30 um (cts_post.tcl).
export CLOCK_DETOUR_REACH = 30

# Clock wires
# Clock nets route on M5 to M7. M2 to M4 stay free for the band's signal wiring, and the trunks to the
# partitions cross the die above the banks' M1 to M5.
export MIN_CLK_ROUTING_LAYER = M5

# Supplies of the cells that each stage adds
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/groute_post.tcl
export POST_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/route_supply.tcl

# Final report
# M8 and M9 carry only the grid, and the platform gives them no resistance.
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_pre.tcl

# Stream
# The partitions' layouts are merged. The staging SRAMs, the monitor and the banks' SRAMs have none.
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = (fakeregfile_64x64|droop_thermal_monitor|fakeram_256x64).*

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/groute_layers.tcl
# The stage stops on any overflow, which the floorplan must leave none of. With signals up to M7 the band's
# crossing converged after 47 extra iterations. Its repair on the global routes keeps a setup margin for
# detailed routing and repairs slew before the routes see its buffers (groute_post.tcl), in place of the
# flow's own, which keeps no margin and whose incremental route stopped on a buffer over a macro.
export SKIP_INCREMENTAL_REPAIR = 1
export GROUTE_SETUP_MARGIN = 40
# A hold cell this far (um) or farther from its loads moves beside them (groute_post.tcl)
export GROUTE_HOLD_REACH = 20
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
# Route timing-critical nets on low-resistance layers
# Layer assignment follows congestion alone otherwise. The staging SRAMs' read data runs 350 um to the east
# write-bus copy from an output that no buffer splits, and one route put it on M2 to M4 (1.14 ns of wire at
# SS, setup -338 ps before repair) where another had it on M6. Resistance-aware, the stage read +0.8 ps after
# repair (run lancers_oc-25).
export ENABLE_RESISTANCE_AWARE = 1
