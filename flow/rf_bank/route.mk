# Bank clock tree, routing and finishing settings

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
include $(COMMON_DIR)/route.mk

# The SRAM has no layout, so the GDS keeps its outline empty
export GDS_ALLOW_EMPTY = fakeram_256x64
