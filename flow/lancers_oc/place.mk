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

# Repair
# The shared setup repair follows resizing. After legalization the top repairs again, moving new cells off
# the macros before it legalizes them. Each step connects the supplies of the cells that it added.
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/supply.tcl
export POST_RESIZE_TCL = $(LEVEL_DIR)/resize.tcl
# Repair times the staging read nets 1.4 times late (derate.tcl), as their routed wires came out.
export STAGING_NET_DERATE = 1.4
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/repair.tcl

# Legalization
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/legalize.tcl

# Density
# The band west of the monitor holds nearly all of the top's cells. With fine bins the placer diverged there at
# an overflow of about 0.3 (both at a density of 0.55 and with smaller steps), so it runs on a 128 x 128 grid.
export PLACE_DENSITY = 0.65
export GLOBAL_PLACEMENT_ARGS = -bin_grid_count 128
