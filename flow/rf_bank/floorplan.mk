# Bank floorplan settings

# Outline
# Each SRAM has 139 signal pins on its west edge, and every wire to them climbs the pin channel on M3 and M5,
# 48.6 tracks per um. A 4.2 um channel keeps them to three quarters of its tracks, so the row of nine SRAMs
# takes 188.6 um. The height gives the logic strip under the row, and puts the placed cells and SRAMs at 52%
# of the core, a point below the target for the clock tree and hold buffers to come. The core stands 1.08 um inside the die, so
# that the rails and straps end short of the die's edge and of the pins.
export DIE_AREA = 0 0 191.052 94.77
export CORE_AREA = 1.08 1.08 189.972 93.69
export SRAM_PIN_CHANNEL = 4.2

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Scan flops
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/floorplan_scan.tcl

# SRAM row
# The row halo covers each pin channel, the first one at the core's west edge too, so that no cell row
# stands in it.
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 4.3
export MACRO_ROWS_HALO_Y = 2.0

# Power grid
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
