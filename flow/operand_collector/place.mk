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

# Setup margin
# Detailed routing cost the dispatch outputs 38 ps against the global route, so repair keeps a margin from
# placement on.
export SETUP_SLACK_MARGIN = 40
export PLACE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export POST_RESIZE_TCL = $(LEVEL_DIR)/place_margin.tcl
