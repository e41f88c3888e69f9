# ORFS invocation shared by every level

ifndef ORFS_SHARED
ORFS_SHARED := 1

FLOW_HOME ?= /opt/orfs/flow

include $(dir $(lastword $(MAKEFILE_LIST)))dont_use.mk

# Run ORFS targets for a level: $(call orfs,LEVEL,THREADS,TARGETS[,DONT_USE])
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) NUM_CORES=$(2) 'DONT_USE_CELLS=$(or $(4),$(ASAP7_DONT_USE))' $(3)

# Cells barred from the clock tree on
# The same as ASAP7_DONT_USE, but with the delay cells HB1xp67 to HB4xp67 free for hold repair. A partition
# input must be held about 45 ps at the fast corner, which takes four BUFx2 or two delay cells.
ROUTE_DONT_USE := *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  AOI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* OAI31xp67_ASAP7* ICG* DFFHQx4*

# Run ORFS targets for a level's clock tree, routing and finishing: $(call orfs_route,LEVEL,THREADS,TARGETS)
# These stages read the level's route.mk, which adds its settings to config.mk.
orfs_route = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/route.mk \
  WORK_HOME=$(CURDIR)/build/$(1) NUM_CORES=$(2) 'DONT_USE_CELLS=$(ROUTE_DONT_USE)' $(3)

# Route an ECO in up to five sessions: $(call eco_route_attempts,RESULTS,COMMAND)
# A session whose detailed route stops at a pin without an access point leaves eco_retry in its results folder,
# and the next session (ECO_ATTEMPT) first takes away the wires of the nets, and of the pins' kinds, that all
# earlier sessions listed in eco_no_access.txt, or at the fifth attempt every net's wires
# (flow/common/eco_detail_route.tcl). Each run of the rule starts that list anew, so that a clean build repeats
# the same attempts.
eco_route_attempts = rm -f $(1)/eco_no_access.txt; \
  for attempt in 1 2 3 4 5; do \
    rm -f $(1)/eco_retry; \
    echo "eco route: attempt $$attempt"; \
    if $(2) ECO_ATTEMPT=$$attempt; then break; fi; \
    if [ ! -f $(1)/eco_retry ] || [ $$attempt = 5 ]; then exit 1; fi; \
  done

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
