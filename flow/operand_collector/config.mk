# Collector partition flow settings

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)
include $(PROJECT_ROOT)/flow/common/asap7.mk

# Design
export DESIGN_NAME = operand_collector
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/collector/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/operand_collector/func.sdc

include $(LEVEL_DIR)/floorplan.mk
include $(COMMON_DIR)/place.mk
include $(LEVEL_DIR)/place.mk
