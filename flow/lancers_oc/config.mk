# Top level flow settings

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)
include $(PROJECT_ROOT)/flow/common/asap7.mk

# Design
# The partitions and the monitor come from their Liberty views, so only the top's own RTL is read.
export DESIGN_NAME = lancers_oc
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/lancers_oc/func.sdc

# Partition views
# Each views folder holds a partition's abstract and one timing view per corner: those written from the placed
# partitions (build/lancers_oc/abstract) or the final ones of the routed partitions (build/LEVEL/views).
BANK_VIEWS ?= $(PROJECT_ROOT)/build/lancers_oc/abstract
COLLECTOR_VIEWS ?= $(PROJECT_ROOT)/build/lancers_oc/abstract
BANK_LEF = $(BANK_VIEWS)/rf_bank.lef
COLLECTOR_LEF = $(COLLECTOR_VIEWS)/operand_collector.lef
PARTITION_SLOW_LIBS = $(BANK_VIEWS)/rf_bank_slow.lib $(COLLECTOR_VIEWS)/operand_collector_slow.lib
PARTITION_FAST_LIBS = $(BANK_VIEWS)/rf_bank_fast.lib $(COLLECTOR_VIEWS)/operand_collector_fast.lib
PARTITION_GDS ?=

# Macro views
STAGING_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
STAGING_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
MONITOR_VIEWS = $(PROJECT_ROOT)/views/droop_thermal_monitor
MONITOR_LEF = $(MONITOR_VIEWS).lef
export ADDITIONAL_LEFS = $(STAGING_LEF) $(MONITOR_LEF) $(BANK_LEF) $(COLLECTOR_LEF)
export ADDITIONAL_LIBS = $(STAGING_LIB) $(MONITOR_VIEWS)_ss.lib $(PARTITION_SLOW_LIBS)

# Corners for repair
# Each corner reads the macros' view of that corner. The staging SRAM has one view for both.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(STAGING_LIB) $(MONITOR_VIEWS)_ss.lib $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(STAGING_LIB) $(MONITOR_VIEWS)_ff.lib $(PARTITION_FAST_LIBS)

export TOP_FLOW_DIR := $(LEVEL_DIR)

include $(LEVEL_DIR)/floorplan.mk
include $(COMMON_DIR)/place.mk
include $(LEVEL_DIR)/place.mk
