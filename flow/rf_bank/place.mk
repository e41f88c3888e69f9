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

# Repair margins
# The placement's repair keeps 20 ps of setup in hand for the tree and the routes. Slew is repaired to 80% of
# the limit, because the scan-enable tree read 352 ps against 320 after detailed routing with no margin.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
