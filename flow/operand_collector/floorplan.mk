# Collector floorplan settings

# Outline
# The dispatch bus needs 3,087 M5 tracks at a two-track pitch, so the die is 150 um wide. The height of 194 rows
# puts the placed cells at about 51% of the core, with their port buffers. The core stands 1.08 um inside the die, so
# that the supply straps end short of the pins on every edge.
export DIE_AREA = 0 0 150.012 54.54
export CORE_AREA = 1.08 1.08 148.932 53.46

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan flops
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/floorplan_scan.tcl

# Power grid
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
