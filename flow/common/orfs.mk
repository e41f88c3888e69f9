# ORFS invocation shared by every level

ifndef ORFS_SHARED
ORFS_SHARED := 1

FLOW_HOME ?= /opt/orfs/flow

include $(dir $(lastword $(MAKEFILE_LIST)))dont_use.mk

# Run ORFS targets for a level: $(call orfs,LEVEL,THREADS,TARGETS[,DONT_USE])
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) NUM_CORES=$(2) 'DONT_USE_CELLS=$(or $(4),$(ASAP7_DONT_USE))' $(3)

# Synthesise a level: $(call orfs_synth,LEVEL,THREADS)
orfs_synth = $(call orfs,$(1),$(2),synth,$(SYNTH_DONT_USE))

# Folders of a level's ORFS results, logs and reports
orfs_results = build/$(1)/results/asap7/$(1)/base
orfs_logs = build/$(1)/logs/asap7/$(1)/base
orfs_reports = build/$(1)/reports/asap7/$(1)/base

# Summarise a stage's database: $(call orfs_report,LEVEL,THREADS,ODB,SDC,STAGE)
orfs_report = $(call orfs,$(1),$(2),run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=report_$(5) \
  REPORT_ODB=$(3) REPORT_SDC=$(4) REPORT_STAGE=$(5) \
  REPORT_SUMMARY=$(CURDIR)/build/$(1)/$(5)_summary.txt REPORT_ROW=$(CURDIR)/build/$(1)/$(5)_row.csv)

# Draw a stage's database: $(call orfs_image,LEVEL,ODB,SDC,PNG,WIDTH_IN_PIXELS)
orfs_image = xvfb-run -a $(call orfs,$(1),1,run RUN_SCRIPT=$(CURDIR)/flow/common/image.tcl RUN_LOG_NAME_STEM=image \
  OR_ARGS=-gui IMAGE_ODB=$(2) IMAGE_SDC=$(3) IMAGE_FILE=$(4) IMAGE_WIDTH=$(5))

endif
