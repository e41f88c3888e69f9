# Collector floorplan settings

# Outline
# The banks' read windows take the west part of the north and south edges, 1,044 pins each at two M5 tracks
# (100.4 um from x = 1.0). The dispatch bus takes the rest of the south edge and the east edge on M4 and M6. The
# width is set by the cells, so that the placed cells stand at about 52% of the core. The die is 175.77 um
# (3,255 sites) wide, and its 222 rows (59.94 um) leave a core of 173.61 x 57.78 um (214 rows). The core stands
# 1.08 um inside the die, so that the supply straps end short of the pins on every edge.
export DIE_AREA = 0 0 175.77 59.94
export CORE_AREA = 1.08 1.08 174.69 58.86

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl

# Scan flops
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/floorplan_scan.tcl

# Power grid
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
