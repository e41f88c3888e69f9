# Bank partition flow settings

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)
include $(PROJECT_ROOT)/flow/common/asap7.mk

# Design
export DESIGN_NAME = rf_bank
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/bank/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/rf_bank/func.sdc

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

include $(LEVEL_DIR)/floorplan.mk
include $(COMMON_DIR)/place.mk
include $(LEVEL_DIR)/place.mk
