# Top placement settings

# Pins
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# Scan chains
# The top stitches its own flops into the scan bits that no partition uses.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan.tcl
export SCAN_CHAIN_LIMIT = 400

# Density
export PLACE_DENSITY = 0.55
