# Bank placement settings

# Pins
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# Scan chains
export SCAN_CHAIN_LIMIT = 400

# Density
export PLACE_DENSITY = 0.55
