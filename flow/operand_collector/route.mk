# Collector clock tree, routing and finishing settings

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
include $(COMMON_DIR)/route.mk
