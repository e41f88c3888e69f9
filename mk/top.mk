# Top level implementation stages

include flow/common/orfs.mk

# Four threads on four pinned cores
TOP_CPUS ?= 11-14
TOP_THREADS ?= 4

# Partition views: the abstracts and timing views of the placed partitions
TOP_PARTITION_VIEWS ?= $(CURDIR)/build/lancers_oc/abstract

top_orfs = taskset -c $(TOP_CPUS) $(call orfs,lancers_oc,$(TOP_THREADS),PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) $(1))

.PHONY: synth-lancers_oc floorplan-lancers_oc place-lancers_oc early-lancers_oc

# Stage rules
# Each stage keeps its database. A stage whose inputs changed clears its own and later results, so ORFS
# starts again there and nowhere earlier.
lancers_oc_RESULTS := $(call orfs_results,lancers_oc)
lancers_oc_VIEWS := $(wildcard $(TOP_PARTITION_VIEWS)/*.lef $(TOP_PARTITION_VIEWS)/*.lib) \
  views/droop_thermal_monitor.lef $(wildcard views/droop_thermal_monitor_*.lib)
lancers_oc_SYNTH_INPUTS := $(wildcard rtl/common/*.sv rtl/top/*.sv) constraints/lancers_oc/func.sdc \
  flow/lancers_oc/config.mk flow/common/asap7.mk $(lancers_oc_VIEWS)
lancers_oc_FLOORPLAN_INPUTS := flow/lancers_oc/floorplan.mk flow/lancers_oc/outline.py flow/lancers_oc/macros.tcl \
  flow/lancers_oc/pdn.tcl flow/common/floorplan_scan.tcl flow/common/scan.tcl
lancers_oc_PLACE_INPUTS := flow/lancers_oc/place.mk flow/lancers_oc/pins.tcl flow/lancers_oc/scan.tcl \
  flow/lancers_oc/legalize.tcl flow/lancers_oc/off_macros.tcl \
  flow/common/place.mk flow/common/pins.tcl flow/common/scan.tcl flow/common/repair_setup.tcl \
  flow/common/clock_gates.tcl

$(lancers_oc_RESULTS)/1_synth.odb: $(lancers_oc_SYNTH_INPUTS)
	rm -f $(lancers_oc_RESULTS)/1_* $(lancers_oc_RESULTS)/clock_period.txt
	$(call top_orfs,synth)

$(lancers_oc_RESULTS)/2_floorplan.odb: $(lancers_oc_RESULTS)/1_synth.odb $(lancers_oc_FLOORPLAN_INPUTS)
	rm -f $(lancers_oc_RESULTS)/2_*
	$(call top_orfs,floorplan)

$(lancers_oc_RESULTS)/3_place.odb: $(lancers_oc_RESULTS)/2_floorplan.odb $(lancers_oc_PLACE_INPUTS)
	rm -f $(lancers_oc_RESULTS)/3_*
	$(call top_orfs,place)

# Repair setup once more on the legal placement
$(lancers_oc_RESULTS)/3_6_place_repair_timing.odb: $(lancers_oc_RESULTS)/3_place.odb flow/lancers_oc/repair.tcl \
  flow/lancers_oc/off_macros.tcl
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/lancers_oc/repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing)

build/lancers_oc/placed.odb: $(lancers_oc_RESULTS)/3_6_place_repair_timing.odb flow/common/report.tcl
	cp $< $@
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=report_place \
	  REPORT_ODB=3_6_place_repair_timing.odb REPORT_SDC=3_6_place_repair_timing.sdc REPORT_STAGE=place \
	  REPORT_SUMMARY=$(CURDIR)/build/lancers_oc/place_summary.txt REPORT_ROW=$(CURDIR)/build/lancers_oc/place_row.csv)

synth-lancers_oc: $(lancers_oc_RESULTS)/1_synth.odb
floorplan-lancers_oc: $(lancers_oc_RESULTS)/2_floorplan.odb
place-lancers_oc: build/lancers_oc/placed.odb

# Judge the constraints and taps on the placed top
early-lancers_oc: build/lancers_oc/placed.odb
	signoff run signoff/lancers_oc.toml --early build/lancers_oc/placed.odb --out build/signoff_early_top

# Abstracts and timing views of the placed partitions, one session a corner
TOP_ABSTRACT_DIR := build/lancers_oc/abstract
.PHONY: abstract-lancers_oc
abstract-lancers_oc:
	@mkdir -p $(TOP_ABSTRACT_DIR)
	for level in rf_bank operand_collector; do \
	  for corner in typical slow fast; do \
	    ABSTRACT_LEVEL=$$level ABSTRACT_ODB=build/$$level/placed.odb ABSTRACT_CORNER=$$corner \
	    ABSTRACT_DIR=$(TOP_ABSTRACT_DIR) FLOW_HOME=$(FLOW_HOME) taskset -c $(TOP_CPUS) \
	    openroad -no_init -no_splash -exit -threads 1 flow/lancers_oc/abstract.tcl \
	      > $(TOP_ABSTRACT_DIR)/$${level}_$$corner.log 2>&1 || exit 1; \
	    grep "abstract: wrote" $(TOP_ABSTRACT_DIR)/$${level}_$$corner.log; \
	  done; \
	done
