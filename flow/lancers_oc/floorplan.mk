# Top floorplan settings

# Outline
# The die is two banks wide and two banks high, with the collector's band and two channels between the rows.
# Channels of 11.5 um, under the specification's 12, carry the read buses' jogs between the banks' pins and the
# collector's, and the write bus on its way to banks 1 and 3.
export TOP_CHANNEL = 11.5
# A strip of 20 um west of banks 0 and 2 moves them 13 um further east than the monitor and the collector, which
# the 35% rule ties to the width, so bank 0's and bank 2's read pins stand 8 um short of the collector's instead
# of 21. The die becomes 3:2.
export TOP_WEST_STRIP = 20.0
export DIE_AREA := $(shell python3 $(LEVEL_DIR)/outline.py $(BANK_LEF) $(COLLECTOR_LEF) $(TOP_CHANNEL) $(TOP_WEST_STRIP))
export CORE_AREA = $(DIE_AREA)

# Routing layers
# Signals route on M2 to M7, and M8 and M9 carry only the grid. Across the band the staging data, the read
# buses and the east write-bus copy's controls find too few horizontal tracks in the channels and on M6 over
# the banks, since the monitor and the collector block M1 to M6 over most of it, so the global router needs
# many more congestion iterations than the stock 30 to spread them over the banks (GLOBAL_ROUTE_ARGS).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/set_rc.tcl
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl

# Scan flops
# The first stage of each synchronizer stays a plain flop.
export SCAN_EXCLUDE = *_sync.stage1*
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/floorplan_scan.tcl

# Macros
# A row halo of 3 um clears the 5 um pin channel west of each staging SRAM and the channels between banks.
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TOP_ROWS_HALO_X = 3.0
export TOP_ROWS_HALO_Y = 2.0
export MACRO_ROWS_HALO_X = $(TOP_ROWS_HALO_X)
export MACRO_ROWS_HALO_Y = $(TOP_ROWS_HALO_Y)

# Power grid
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pdn_pins.tcl
# Cells stay 0.162 um (three sites) clear of each M7 strap's via stacks to the rails (stack_keepout.tcl, sourced
# at the end of pdn_pins.tcl): a pin that close to the stacks' pads reaches M3 only on the far side of the
# column. The blockages take 3,816 um2 of the top's rows.
export STACK_KEEPOUT_MARGIN = 0.162
