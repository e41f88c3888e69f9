# Top floorplan settings

# Outline
# The die is two banks wide and two banks high, with the collector's band and two channels between the rows.
export TOP_CHANNEL = 6.0
export DIE_AREA := $(shell python3 $(LEVEL_DIR)/outline.py $(BANK_LEF) $(COLLECTOR_LEF) $(TOP_CHANNEL))
export CORE_AREA = $(DIE_AREA)

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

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
