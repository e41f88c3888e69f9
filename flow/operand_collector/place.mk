# Collector placement settings

# Pins
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# Scan chains
# The collector chains its flops clock branch by clock branch, in place of the shared order by location.
export SCAN_CHAIN_LIMIT = 400
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/place_scan.tcl

# Density
export PLACE_DENSITY = 0.60

# Crossing strip and dispatch controls
# place_pre.tcl adds the strip's blockage (place_strip.tcl) and holds the eight dispatch control flops beside
# their pins (place_controls.tcl) during global placement; place_strip_end.tcl undoes both.
# Global placement holds the strip at the east end of the read windows (x 72 to 98 um) to 30% (place_strip.tcl),
# and the blockage is removed before legalization (place_strip_end.tcl). On the placement of run
# operand_collector-14 the global route overflowed there (159 on M2, M4 and M6); with the strip the cells there
# filled 17% of it and the global route had no overflow with the same layer adjustments. A strip from 68 to
# 102 um at 22% also routed, with more wire on M2 and M4.
export COLLECTOR_STRIP = 72 98 30
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_strip_end.tcl

# Setup margin
# Detailed routing cost the dispatch outputs 38 ps against the global route, so repair keeps a margin from
# placement on.
export SETUP_SLACK_MARGIN = 40
export PLACE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export POST_RESIZE_TCL = $(LEVEL_DIR)/place_margin.tcl
