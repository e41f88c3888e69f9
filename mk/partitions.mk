# Partition implementation stages

include flow/common/orfs.mk

# Six threads on six pinned cores for one run; two partitions at once take three each
PARTITION_CPUS ?= 0-5
PARTITION_THREADS ?= 6

.PHONY: synth-rf_bank floorplan-rf_bank place-rf_bank groute-rf_bank image-rf_bank check-rf_bank early-rf_bank
.PHONY: synth-operand_collector floorplan-operand_collector place-operand_collector groute-operand_collector image-operand_collector
.PHONY: check-operand_collector early-operand_collector
.PHONY: cts-rf_bank route-rf_bank gds-rf_bank image-routed-rf_bank abstract-rf_bank signoff-rf_bank
.PHONY: cts-operand_collector route-operand_collector gds-operand_collector image-routed-operand_collector
.PHONY: abstract-operand_collector signoff-operand_collector partitions-route
.PHONY: partitions-place check-bad-rf_bank check-bad-operand_collector

# Stage rules for one level
# Each stage keeps its database. A stage whose inputs changed clears its own and later results, so ORFS
# starts again there and nowhere earlier.
define partition_stages
$(1)_RESULTS := $(call orfs_results,$(1))
$(1)_FINAL_VARIANT ?= base
$(1)_FINAL_RESULTS := build/$(1)/results/asap7/$(1)/$$($(1)_FINAL_VARIANT)
$(1)_RTL := $(wildcard rtl/common/*.sv) $(wildcard $(2)/*.sv)
$(1)_SYNTH_INPUTS := $$($(1)_RTL) constraints/$(1)/func.sdc flow/$(1)/config.mk flow/common/asap7.mk flow/common/dont_use.mk
$(1)_FLOORPLAN_INPUTS := flow/$(1)/floorplan.mk $(wildcard flow/$(1)/macros.tcl) flow/$(1)/pdn.tcl \
  flow/common/floorplan_scan.tcl flow/common/scan.tcl flow/common/pdn.tcl
$(1)_PLACE_INPUTS := flow/$(1)/place.mk flow/$(1)/pins.tcl $(wildcard flow/$(1)/place_scan.tcl flow/$(1)/place_margin.tcl flow/$(1)/place_strip.tcl flow/$(1)/place_strip_end.tcl flow/$(1)/place_pre.tcl flow/$(1)/place_controls.tcl) \
  flow/common/place.mk flow/common/place_scan.tcl \
  flow/common/scan.tcl flow/common/repair_setup.tcl flow/common/repair_legal.tcl flow/common/clock_gates.tcl \
  flow/common/pins.tcl
$(1)_CTS_INPUTS := flow/$(1)/route.mk $(wildcard flow/$(1)/cts_post.tcl) flow/common/route.mk flow/common/cts_pre.tcl \
  flow/common/cts_post.tcl \
  flow/common/clock_tree.tcl

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_SYNTH_INPUTS)
	rm -f $$($(1)_RESULTS)/1_* $$($(1)_RESULTS)/clock_period.txt
	taskset -c $$(PARTITION_CPUS) $$(call orfs_synth,$(1),$$(PARTITION_THREADS))
	cp $$($(1)_RESULTS)/1_2_yosys.v build/$(1)/synth.v

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$($(1)_FLOORPLAN_INPUTS)
	rm -f $$($(1)_RESULTS)/2_*
	taskset -c $$(PARTITION_CPUS) $$(call orfs,$(1),$$(PARTITION_THREADS),floorplan)

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_PLACE_INPUTS)
	rm -f $$($(1)_RESULTS)/3_*
	taskset -c $$(PARTITION_CPUS) $$(call orfs,$(1),$$(PARTITION_THREADS),place)

build/$(1)/placed.odb: $$($(1)_RESULTS)/3_place.odb flow/common/report.tcl
	CONNECT_IN=$$($(1)_RESULTS)/3_place.odb CONNECT_OUT=$$@ openroad -no_init -no_splash -exit -threads 1 flow/common/connect.tcl
	taskset -c $$(PARTITION_CPUS) $$(call orfs_report,$(1),$$(PARTITION_THREADS),3_place.odb,3_place.sdc,place)

synth-$(1): $$($(1)_RESULTS)/1_synth.odb
floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb
place-$(1): build/$(1)/placed.odb

# Draw the placed level
build/$(1)/layout.png: build/$(1)/placed.odb flow/common/image.tcl
	taskset -c $$(PARTITION_CPUS) $$(call orfs_image,$(1),3_place.odb,3_place.sdc,$(CURDIR)/$$@,900)

image-$(1): build/$(1)/layout.png

# Route the placed level globally, with its congestion map
build/$(1)/groute.odb: build/$(1)/placed.odb flow/common/groute.tcl
	taskset -c $$(PARTITION_CPUS) xvfb-run -a $$(call orfs,$(1),$$(PARTITION_THREADS),run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/groute.tcl RUN_LOG_NAME_STEM=groute GROUTE_ODB=$(CURDIR)/$$@ \
	  GROUTE_IMAGE=$(CURDIR)/build/$(1)/congestion.png GROUTE_SUMMARY=$(CURDIR)/build/$(1)/groute_summary.txt)

groute-$(1): build/$(1)/groute.odb

# Clock tree, with timing repair on the built tree
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$($(1)_CTS_INPUTS)
	rm -f $$($(1)_RESULTS)/4_* $$($(1)_RESULTS)/5_* $$($(1)_RESULTS)/6_*
	taskset -c $$(PARTITION_CPUS) $$(call orfs_route,$(1),$$(PARTITION_THREADS),do-cts)

# Global route with repair on its parasitics
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $(wildcard flow/$(1)/fastroute.tcl)
	rm -f $$($(1)_RESULTS)/5_* $$($(1)_RESULTS)/6_*
	taskset -c $$(PARTITION_CPUS) $$(call orfs_route,$(1),$$(PARTITION_THREADS),do-5_1_grt)

# Detailed route and filler cells
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb
	rm -f $$($(1)_RESULTS)/5_2_* $$($(1)_RESULTS)/5_3_* $$($(1)_RESULTS)/5_route.* $$($(1)_RESULTS)/6_*
	taskset -c $$(PARTITION_CPUS) $$(call orfs_route,$(1),$$(PARTITION_THREADS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Final database, extraction and GDS
# The final report saves a picture, so it runs with a display.
$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/5_route.odb
	rm -f $$($(1)_RESULTS)/6_*
	taskset -c $$(PARTITION_CPUS) xvfb-run -a $$(call orfs_route,$(1),$$(PARTITION_THREADS),do-finish)
	taskset -c $$(PARTITION_CPUS) $$(call orfs_route,$(1),$$(PARTITION_THREADS),do-gds)

build/$(1)/final.gds: $$($(1)_FINAL_RESULTS)/6_final.gds flow/common/report.tcl
	cp $$($(1)_FINAL_RESULTS)/6_final.odb build/$(1)/final.odb
	cp $$($(1)_FINAL_RESULTS)/6_final.gds $$@
	taskset -c $$(PARTITION_CPUS) $$(call orfs,$(1),$$(PARTITION_THREADS),run FLOW_VARIANT=$$($(1)_FINAL_VARIANT) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl \
	  RUN_LOG_NAME_STEM=report_final REPORT_ODB=6_final.odb REPORT_SDC=6_final.sdc REPORT_STAGE=final \
	  REPORT_SPEF=$(CURDIR)/$$($(1)_FINAL_RESULTS)/6_final.spef \
	  REPORT_SUMMARY=$(CURDIR)/build/$(1)/final_summary.txt REPORT_ROW=$(CURDIR)/build/$(1)/final_row.csv)

cts-$(1): $$($(1)_RESULTS)/4_cts.odb
route-$(1): $$($(1)_RESULTS)/5_route.odb
gds-$(1): build/$(1)/final.gds

# Draw the routed level for its run notes
# flow/common/picture.py generates the picture from the final database, with the signal wires in one colour a
# layer and without the supply grid, which is special wiring. $(1)_PICTURE_ODB draws another database.
$(1)_PICTURE_ODB ?= build/$(1)/final.odb
runs/$(1)-routed.png: build/$(1)/final.gds flow/common/picture.py
	taskset -c $$(PARTITION_CPUS) $$(PYTHON_EXE) flow/common/picture.py --odb $$($(1)_PICTURE_ODB) --png $$@ \
	  --title 'Routed $$($(1)_PICTURE_NAME), run $$($(1)_PICTURE_RUN)' $$($(1)_PICTURE_ARGS)

image-routed-$(1): runs/$(1)-routed.png

# Views for the top: the abstract, and one timing view a corner, each corner in a session of its own
build/$(1)/views/$(1).lef: build/$(1)/final.gds flow/common/views.tcl
	mkdir -p build/$(1)/views
	for corner in typical slow fast; do \
	  VIEW_LEVEL=$(1) VIEW_ODB=build/$(1)/final.odb VIEW_CORNER=$$$$corner \
	  VIEW_DIR=build/$(1)/views FLOW_HOME=$(FLOW_HOME) taskset -c $$(PARTITION_CPUS) \
	  openroad -no_init -no_splash -exit -threads 1 flow/common/views.tcl \
	    > build/$(1)/views/$(1)_$$$$corner.log 2>&1 || exit 1; \
	  grep "views: wrote" build/$(1)/views/$(1)_$$$$corner.log; \
	done

abstract-$(1): build/$(1)/views/$(1).lef

# Sign-off of the final layout
build/signoff_$(1)/report.json: build/$(1)/final.gds
	taskset -c $$(PARTITION_CPUS) signoff run signoff/$(1).toml -j $$(PARTITION_THREADS) --out build/signoff_$(1)

signoff-$(1): build/signoff_$(1)/report.json

# Hold the placed level to its floorplan and scan targets
check-$(1): build/$(1)/placed.odb
	CHECK_LEVEL=$(1) CHECK_ODB=build/$(1)/placed.odb openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

# Judge the constraints and taps on the placed level
early-$(1): build/$(1)/placed.odb
	signoff run signoff/$(1).toml --early build/$(1)/placed.odb --out build/signoff_early_$(1)
endef

# The collector's and the bank's final databases come from their timing ECOs
# The collector's second placed and routed ECO (eco4) closes its slew pins and takes the reset into the far
# dispatch pairs within the 300 ps that the top leaves it, and its dispatch outputs within the 250 ps of their
# re-split budget (run operand_collector-18). The area ECO after it (eco5) brings the collector into its
# utilization band, and a last timing round (eco6) takes back the setup and the port slew that the clean build
# left after it.
operand_collector_FINAL_VARIANT := eco6
rf_bank_FINAL_VARIANT := eco3

# Pictures of the routed levels
# The caption names the run that made the final database. The bank's SRAMs are labelled, and the collector's
# dispatch registers are marked, along its east and south edges.
rf_bank_PICTURE_NAME := bank
rf_bank_PICTURE_RUN ?= rf_bank-19
rf_bank_PICTURE_ARGS := --region 'data SRAMs=g_data_sram[*].u_sram.u_ram' --region 'check SRAM=u_check_sram.u_ram'
operand_collector_PICTURE_NAME := collector
operand_collector_PICTURE_RUN ?= operand_collector-23
operand_collector_PICTURE_ARGS := --mark 'dispatch registers=u_dispatch.*'

$(eval $(call partition_stages,rf_bank,rtl/bank))
$(eval $(call partition_stages,operand_collector,rtl/collector))

# Timing ECO on the routed collector
# Faster twins of the same footprint close the dispatch outputs' setup and repair slew where they can, and
# slower twins give the reset's endpoints the 15 ps of hold that the test modes' 0 ps minimum delay on rst_n
# takes from the functional mode. The result is the fill stage of its own flow variant, which the flow's final
# report and GDS steps finish.
COLLECTOR_ECO := build/operand_collector/results/asap7/operand_collector/eco
COLLECTOR_BASE := $(operand_collector_RESULTS)

$(COLLECTOR_ECO)/6_1_fill.odb: $(COLLECTOR_BASE)/6_final.gds flow/operand_collector/eco.tcl
	mkdir -p $(COLLECTOR_ECO)
	rm -f $(COLLECTOR_ECO)/6_*
	cp $(COLLECTOR_BASE)/6_final.sdc $(COLLECTOR_ECO)/6_1_fill.sdc
	cp $(COLLECTOR_BASE)/6_final.sdc $(COLLECTOR_ECO)/6_final.sdc
	taskset -c $(PARTITION_CPUS) $(call orfs_route,operand_collector,$(PARTITION_THREADS),run FLOW_VARIANT=eco \
	  RUN_SCRIPT=$(CURDIR)/flow/operand_collector/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_INPUT_ODB=$(CURDIR)/$(COLLECTOR_BASE)/6_final.odb ECO_SDC=$(CURDIR)/constraints/operand_collector/func.sdc \
	  ECO_SETUP_MARGIN=8 ECO_SLEW_MARGIN=5 ECO_MAX_SLEW_PS=320 ECO_RESET_MIN_DELAY=15)

$(COLLECTOR_ECO)/6_final.gds: $(COLLECTOR_ECO)/6_1_fill.odb
	rm -f $(COLLECTOR_ECO)/6_final.odb $(COLLECTOR_ECO)/6_final.gds $(COLLECTOR_ECO)/6_final.def
	taskset -c $(PARTITION_CPUS) xvfb-run -a $(call orfs_route,operand_collector,$(PARTITION_THREADS),FLOW_VARIANT=eco do-6_report)
	taskset -c $(PARTITION_CPUS) $(call orfs_route,operand_collector,$(PARTITION_THREADS),FLOW_VARIANT=eco do-gds)

# Timing ECO on the routed bank
# The read registers' outputs lost 17 ps of the global route's repair in detailed routing, and four read data
# outputs missed setup at SS by up to 6.5 ps at sign-off. Faster twins of the same footprint take that back
# with no wire moved. The reset has the same 11 ps minimum delay in every mode, so its hold needs no more
# than the flow's margin.
BANK_ECO := build/rf_bank/results/asap7/rf_bank/eco
BANK_BASE := $(rf_bank_RESULTS)

$(BANK_ECO)/6_1_fill.odb: $(BANK_BASE)/6_final.gds flow/operand_collector/eco.tcl
	mkdir -p $(BANK_ECO)
	rm -f $(BANK_ECO)/6_*
	cp $(BANK_BASE)/6_final.sdc $(BANK_ECO)/6_1_fill.sdc
	cp $(BANK_BASE)/6_final.sdc $(BANK_ECO)/6_final.sdc
	taskset -c $(PARTITION_CPUS) $(call orfs_route,rf_bank,$(PARTITION_THREADS),run FLOW_VARIANT=eco \
	  RUN_SCRIPT=$(CURDIR)/flow/operand_collector/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_INPUT_ODB=$(CURDIR)/$(BANK_BASE)/6_final.odb ECO_SDC=$(CURDIR)/constraints/rf_bank/func.sdc \
	  ECO_SETUP_MARGIN=10 ECO_SLEW_MARGIN=5 ECO_MAX_SLEW_PS=320 ECO_RESET_MIN_DELAY=0)

$(BANK_ECO)/6_final.gds: $(BANK_ECO)/6_1_fill.odb
	rm -f $(BANK_ECO)/6_final.odb $(BANK_ECO)/6_final.gds $(BANK_ECO)/6_final.def
	taskset -c $(PARTITION_CPUS) xvfb-run -a $(call orfs_route,rf_bank,$(PARTITION_THREADS),FLOW_VARIANT=eco do-6_report)
	taskset -c $(PARTITION_CPUS) $(call orfs_route,rf_bank,$(PARTITION_THREADS),FLOW_VARIANT=eco do-gds)

# Resize ECO on the routed bank (make eco-resize-rf_bank)
# Two read data outputs still missed setup at SS by up to 4.6 ps after the same-footprint swaps (run rf_bank-14),
# on paths whose cells were all SLVT already: a flop's inverted output through a one-finger inverter and the
# output buffer. Larger cells of the same function take the rest; they are placed and routed again
# (flow/common/eco_resize_plan.tcl, flow/common/eco_resize.tcl), and the flow's final report and GDS steps
# finish the variant.
BANK_ECO2 := build/rf_bank/results/asap7/rf_bank/eco2
.PHONY: eco-resize-rf_bank
eco-resize-rf_bank: $(BANK_ECO2)/6_final.gds

$(BANK_ECO2)/6_1_fill.odb: $(BANK_ECO)/6_1_fill.odb flow/common/eco_resize_plan.tcl flow/common/eco_resize.tcl \
  flow/common/eco_detail_route.tcl
	mkdir -p $(BANK_ECO2)
	rm -f $(BANK_ECO2)/6_* $(BANK_ECO2)/eco_*
	cp $(BANK_BASE)/6_final.sdc $(BANK_ECO2)/6_1_fill.sdc
	cp $(BANK_BASE)/6_final.sdc $(BANK_ECO2)/6_final.sdc
	taskset -c $(PARTITION_CPUS) $(call orfs_route,rf_bank,$(PARTITION_THREADS),run FLOW_VARIANT=eco2 \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco_resize_plan.tcl RUN_LOG_NAME_STEM=eco_plan \
	  ECO_INPUT_ODB=$(CURDIR)/$(BANK_ECO)/6_1_fill.odb ECO_SPEF=$(CURDIR)/$(BANK_ECO2)/eco_before.spef \
	  ECO_PLAN=$(CURDIR)/$(BANK_ECO2)/eco_plan.tcl ECO_SDC=$(CURDIR)/constraints/rf_bank/func.sdc ECO_SETUP_MARGIN=10)
	$(call eco_route_attempts,$(BANK_ECO2),taskset -c $(PARTITION_CPUS) $(call orfs_route,rf_bank,$(PARTITION_THREADS),run FLOW_VARIANT=eco2 \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco_resize.tcl RUN_LOG_NAME_STEM=eco_resize \
	  ECO_INPUT_ODB=$(CURDIR)/$(BANK_ECO)/6_1_fill.odb ECO_PLAN=$(CURDIR)/$(BANK_ECO2)/eco_plan.tcl))

$(BANK_ECO2)/6_final.gds: $(BANK_ECO2)/6_1_fill.odb
	rm -f $(BANK_ECO2)/6_final.odb $(BANK_ECO2)/6_final.gds $(BANK_ECO2)/6_final.def
	taskset -c $(PARTITION_CPUS) xvfb-run -a $(call orfs_route,rf_bank,$(PARTITION_THREADS),FLOW_VARIANT=eco2 do-6_report)
	taskset -c $(PARTITION_CPUS) $(call orfs_route,rf_bank,$(PARTITION_THREADS),FLOW_VARIANT=eco2 do-gds)

# Area ECO on the resized bank (make eco-hold-area-rf_bank), the bank's final variant
# The flow's hold repair left an HB4xp67 before 2,434 of the scan chains' SI pins, 250 um2 of cell area, where
# a smaller delay cell keeps the flow's hold margin. The plan (flow/rf_bank/eco_hold_area.tcl) gives each the
# smallest that does, timed on the extracted layout with the test controls free; flow/common/eco_resize.tcl
# places and routes it, and the flow's final report and GDS steps finish the variant. No delay cell that a port
# feeds or that drives a port's net is changed, and no pin of the abstract moves.
BANK_ECO3 := build/rf_bank/results/asap7/rf_bank/eco3
.PHONY: eco-hold-area-rf_bank
eco-hold-area-rf_bank: $(BANK_ECO3)/6_final.gds

$(BANK_ECO3)/6_1_fill.odb: $(BANK_ECO2)/6_1_fill.odb flow/rf_bank/eco_hold_area.tcl flow/common/eco_extract.tcl \
  flow/common/eco_resize.tcl flow/common/eco_detail_route.tcl
	mkdir -p $(BANK_ECO3)
	rm -f $(BANK_ECO3)/6_* $(BANK_ECO3)/eco_*
	cp $(BANK_BASE)/6_final.sdc $(BANK_ECO3)/6_1_fill.sdc
	cp $(BANK_BASE)/6_final.sdc $(BANK_ECO3)/6_final.sdc
	taskset -c $(PARTITION_CPUS) $(call orfs_route,rf_bank,$(PARTITION_THREADS),run FLOW_VARIANT=eco3 \
	  RUN_SCRIPT=$(CURDIR)/flow/rf_bank/eco_hold_area.tcl RUN_LOG_NAME_STEM=eco_plan \
	  ECO_INPUT_ODB=$(CURDIR)/$(BANK_ECO2)/6_1_fill.odb ECO_SPEF=$(CURDIR)/$(BANK_ECO3)/eco_before.spef \
	  ECO_PLAN=$(CURDIR)/$(BANK_ECO3)/eco_plan.tcl ECO_SDC=$(CURDIR)/constraints/rf_bank/func.sdc)
	$(call eco_route_attempts,$(BANK_ECO3),taskset -c $(PARTITION_CPUS) $(call orfs_route,rf_bank,$(PARTITION_THREADS),run FLOW_VARIANT=eco3 \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco_resize.tcl RUN_LOG_NAME_STEM=eco_resize \
	  ECO_INPUT_ODB=$(CURDIR)/$(BANK_ECO2)/6_1_fill.odb ECO_PLAN=$(CURDIR)/$(BANK_ECO3)/eco_plan.tcl))

$(BANK_ECO3)/6_final.gds: $(BANK_ECO3)/6_1_fill.odb
	rm -f $(BANK_ECO3)/6_final.odb $(BANK_ECO3)/6_final.gds $(BANK_ECO3)/6_final.def
	taskset -c $(PARTITION_CPUS) xvfb-run -a $(call orfs_route,rf_bank,$(PARTITION_THREADS),FLOW_VARIANT=eco3 do-6_report)
	taskset -c $(PARTITION_CPUS) $(call orfs_route,rf_bank,$(PARTITION_THREADS),FLOW_VARIANT=eco3 do-gds)

# Placed and routed timing ECO on the collector
# The plan comes from the extracted layout of the first ECO, timed as sign-off does. Larger cells take the
# setup paths and the slew misses that they can, new buffers the far loads of the nets that still miss, the
# eight dispatch control flops get a leaf buffer of their own on an earlier tree net, and hold misses take
# slower buffers or delay cells. A second session places the changes, removes the changed nets' wires, routes
# them globally, and routes the whole layout in detail with every other net's guides and wires kept. A third
# extracts the result and reports its timing. Extraction rewrites the wires of its own session, hence the
# separate sessions.
COLLECTOR_ECO3 := build/operand_collector/results/asap7/operand_collector/eco3
COLLECTOR_ECO_SETTINGS := ECO_SDC=$(CURDIR)/constraints/operand_collector/func.sdc ECO_SETUP_MARGIN=8 \
  ECO_SLEW_MARGIN=5 ECO_MAX_SLEW_PS=320 ECO_HOLD_MARGIN=4
.PHONY: eco-plan-operand_collector
eco-plan-operand_collector: $(COLLECTOR_ECO3)/eco_plan.tcl

$(COLLECTOR_ECO3)/eco_plan.tcl: $(COLLECTOR_ECO)/6_1_fill.odb flow/operand_collector/eco_timing.tcl
	mkdir -p $(COLLECTOR_ECO3)
	rm -f $(COLLECTOR_ECO3)/6_* $(COLLECTOR_ECO3)/eco_*
	taskset -c $(PARTITION_CPUS) $(call orfs_route,operand_collector,$(PARTITION_THREADS),run FLOW_VARIANT=eco3 \
	  RUN_SCRIPT=$(CURDIR)/flow/operand_collector/eco_timing.tcl RUN_LOG_NAME_STEM=eco_plan ECO_LABEL=before \
	  ECO_INPUT_ODB=$(CURDIR)/$(COLLECTOR_ECO)/6_1_fill.odb ECO_SPEF=$(CURDIR)/$(COLLECTOR_ECO3)/eco_before.spef \
	  ECO_PLAN=$(CURDIR)/$@ $(COLLECTOR_ECO_SETTINGS))

$(COLLECTOR_ECO3)/6_1_fill.odb: $(COLLECTOR_ECO3)/eco_plan.tcl flow/operand_collector/eco_route.tcl flow/common/eco_detail_route.tcl
	rm -f $(COLLECTOR_ECO3)/6_* $(COLLECTOR_ECO3)/eco_routed.odb $(COLLECTOR_ECO3)/eco_after.spef
	cp $(COLLECTOR_BASE)/6_final.sdc $(COLLECTOR_ECO3)/6_1_fill.sdc
	cp $(COLLECTOR_BASE)/6_final.sdc $(COLLECTOR_ECO3)/6_final.sdc
	$(call eco_route_attempts,$(COLLECTOR_ECO3),taskset -c $(PARTITION_CPUS) $(call orfs_route,operand_collector,$(PARTITION_THREADS),run FLOW_VARIANT=eco3 \
	  RUN_SCRIPT=$(CURDIR)/flow/operand_collector/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	  ECO_INPUT_ODB=$(CURDIR)/$(COLLECTOR_ECO)/6_1_fill.odb ECO_PLAN=$(CURDIR)/$<))
	taskset -c $(PARTITION_CPUS) $(call orfs_route,operand_collector,$(PARTITION_THREADS),run FLOW_VARIANT=eco3 \
	  RUN_SCRIPT=$(CURDIR)/flow/operand_collector/eco_timing.tcl RUN_LOG_NAME_STEM=eco_check ECO_LABEL=after \
	  ECO_INPUT_ODB=$(CURDIR)/$@ ECO_SPEF=$(CURDIR)/$(COLLECTOR_ECO3)/eco_after.spef $(COLLECTOR_ECO_SETTINGS))

$(COLLECTOR_ECO3)/6_final.gds: $(COLLECTOR_ECO3)/6_1_fill.odb
	rm -f $(COLLECTOR_ECO3)/6_final.odb $(COLLECTOR_ECO3)/6_final.gds $(COLLECTOR_ECO3)/6_final.def
	taskset -c $(PARTITION_CPUS) xvfb-run -a $(call orfs_route,operand_collector,$(PARTITION_THREADS),FLOW_VARIANT=eco3 do-6_report)
	taskset -c $(PARTITION_CPUS) $(call orfs_route,operand_collector,$(PARTITION_THREADS),FLOW_VARIANT=eco3 do-gds)

# Second placed and routed timing ECO on the collector, from the eco3 route
# The eco3 route missed setup at SS by 40.6 ps on the reset into dispatch pairs 3 and 4 and by 40.9 ps on
# dispatch outputs, and left two pins over the slew limit, where its plan had timed new buffers without the
# wire from the original driver and resized drivers whose nets the route then lengthened. The planner here
# (eco_timing_round2.tcl) times every changed net on its own extracted resistance and capacitance over a tree of
# its pins, splits long wires and slow stages with buffers in rounds, may feed far loads from the net before
# their last buffers, and resizes no cell on a net longer than 20 um. The sessions are those of eco3, with 10 ps
# of setup margin. Routed and extracted, eco4 takes the reset from -39.7 to -16.1 ps and the slew pins to none,
# while its new wires along the south edge came out at twice the plan's capacitance and the dispatch outputs
# fell from -41.9 to -60.0 ps against their first budget (run operand_collector-17).
COLLECTOR_ECO4 := build/operand_collector/results/asap7/operand_collector/eco4
COLLECTOR_ECO4_SETTINGS := ECO_SDC=$(CURDIR)/constraints/operand_collector/func.sdc ECO_SETUP_MARGIN=10 \
  ECO_SLEW_MARGIN=5 ECO_MAX_SLEW_PS=320 ECO_HOLD_MARGIN=4 ECO_RESIZE_MAX_WIRE=20 ECO_WIRE_DERATE=1.0
.PHONY: eco4-plan-operand_collector
eco4-plan-operand_collector: $(COLLECTOR_ECO4)/eco_plan.tcl

$(COLLECTOR_ECO4)/eco_plan.tcl: $(COLLECTOR_ECO3)/6_1_fill.odb flow/operand_collector/eco_timing_round2.tcl
	mkdir -p $(COLLECTOR_ECO4)
	rm -f $(COLLECTOR_ECO4)/6_* $(COLLECTOR_ECO4)/eco_*
	taskset -c $(PARTITION_CPUS) $(call orfs_route,operand_collector,$(PARTITION_THREADS),run FLOW_VARIANT=eco4 \
	  RUN_SCRIPT=$(CURDIR)/flow/operand_collector/eco_timing_round2.tcl RUN_LOG_NAME_STEM=eco_plan ECO_LABEL=before \
	  ECO_INPUT_ODB=$(CURDIR)/$(COLLECTOR_ECO3)/6_1_fill.odb ECO_SPEF=$(CURDIR)/$(COLLECTOR_ECO4)/eco_before.spef \
	  ECO_PLAN=$(CURDIR)/$@ $(COLLECTOR_ECO4_SETTINGS))

$(COLLECTOR_ECO4)/6_1_fill.odb: $(COLLECTOR_ECO4)/eco_plan.tcl flow/operand_collector/eco_route.tcl flow/common/eco_detail_route.tcl
	rm -f $(COLLECTOR_ECO4)/6_* $(COLLECTOR_ECO4)/eco_routed.odb $(COLLECTOR_ECO4)/eco_after.spef
	cp $(COLLECTOR_BASE)/6_final.sdc $(COLLECTOR_ECO4)/6_1_fill.sdc
	cp $(COLLECTOR_BASE)/6_final.sdc $(COLLECTOR_ECO4)/6_final.sdc
	$(call eco_route_attempts,$(COLLECTOR_ECO4),taskset -c $(PARTITION_CPUS) $(call orfs_route,operand_collector,$(PARTITION_THREADS),run FLOW_VARIANT=eco4 \
	  RUN_SCRIPT=$(CURDIR)/flow/operand_collector/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	  ECO_INPUT_ODB=$(CURDIR)/$(COLLECTOR_ECO3)/6_1_fill.odb ECO_PLAN=$(CURDIR)/$<))
	taskset -c $(PARTITION_CPUS) $(call orfs_route,operand_collector,$(PARTITION_THREADS),run FLOW_VARIANT=eco4 \
	  RUN_SCRIPT=$(CURDIR)/flow/operand_collector/eco_timing_round2.tcl RUN_LOG_NAME_STEM=eco_check ECO_LABEL=after \
	  ECO_INPUT_ODB=$(CURDIR)/$@ ECO_SPEF=$(CURDIR)/$(COLLECTOR_ECO4)/eco_after.spef $(COLLECTOR_ECO4_SETTINGS))

$(COLLECTOR_ECO4)/6_final.gds: $(COLLECTOR_ECO4)/6_1_fill.odb
	rm -f $(COLLECTOR_ECO4)/6_final.odb $(COLLECTOR_ECO4)/6_final.gds $(COLLECTOR_ECO4)/6_final.def
	taskset -c $(PARTITION_CPUS) xvfb-run -a $(call orfs_route,operand_collector,$(PARTITION_THREADS),FLOW_VARIANT=eco4 do-6_report)
	taskset -c $(PARTITION_CPUS) $(call orfs_route,operand_collector,$(PARTITION_THREADS),FLOW_VARIANT=eco4 do-gds)

# Area ECO on the collector, from the eco4 route, the collector's final variant
# The eco4 route left the collector at 54.07% against its 52% within 2 points (run operand_collector-18). The
# plan (eco_area.tcl) steps large data buffers down one drive where their outputs keep 120 ps of setup at SS
# and 15 ps of hold at FF, gives back every swap that costs half of either or drives an edge over 200 ps, and
# refuses a plan that loses slack or adds a slew or capacitance violator. The smaller cells keep their
# origins, so only their nets are routed again.
COLLECTOR_ECO5 := build/operand_collector/results/asap7/operand_collector/eco5
COLLECTOR_ECO5_SETTINGS := ECO_SDC=$(CURDIR)/constraints/operand_collector/func.sdc ECO_AREA_SETUP=120 \
  ECO_AREA_HOLD=15 ECO_AREA_MAX_SLEW=200
.PHONY: eco5-plan-operand_collector
eco5-plan-operand_collector: $(COLLECTOR_ECO5)/eco_plan.tcl

$(COLLECTOR_ECO5)/eco_plan.tcl: $(COLLECTOR_ECO4)/6_1_fill.odb flow/operand_collector/eco_area.tcl \
  flow/common/eco_extract.tcl
	mkdir -p $(COLLECTOR_ECO5)
	rm -f $(COLLECTOR_ECO5)/6_* $(COLLECTOR_ECO5)/eco_*
	taskset -c $(PARTITION_CPUS) $(call orfs_route,operand_collector,$(PARTITION_THREADS),run FLOW_VARIANT=eco5 \
	  RUN_SCRIPT=$(CURDIR)/flow/operand_collector/eco_area.tcl RUN_LOG_NAME_STEM=eco_plan \
	  ECO_INPUT_ODB=$(CURDIR)/$(COLLECTOR_ECO4)/6_1_fill.odb ECO_SPEF=$(CURDIR)/$(COLLECTOR_ECO5)/eco_before.spef \
	  ECO_PLAN=$(CURDIR)/$@ $(COLLECTOR_ECO5_SETTINGS))

# Show that the area plan refuses to lose timing: with no margins it steps every buffer down
.PHONY: eco5-plan-bad-operand_collector
eco5-plan-bad-operand_collector: $(COLLECTOR_ECO4)/6_1_fill.odb
	mkdir -p build/operand_collector/eco_area_bad
	! taskset -c $(PARTITION_CPUS) $(call orfs_route,operand_collector,$(PARTITION_THREADS),run FLOW_VARIANT=eco5 \
	  RUN_SCRIPT=$(CURDIR)/flow/operand_collector/eco_area.tcl RUN_LOG_NAME_STEM=eco_plan_bad \
	  ECO_INPUT_ODB=$(CURDIR)/$(COLLECTOR_ECO4)/6_1_fill.odb ECO_SPEF=$(CURDIR)/build/operand_collector/eco_area_bad/before.spef \
	  ECO_PLAN=$(CURDIR)/build/operand_collector/eco_area_bad/eco_plan.tcl ECO_SDC=$(CURDIR)/constraints/operand_collector/func.sdc \
	  ECO_AREA_SETUP=0 ECO_AREA_HOLD=0 ECO_AREA_MAX_SLEW=1000) > build/operand_collector/eco_area_bad/log.txt 2>&1
	grep -m 1 "eco area: the plan loses timing" build/operand_collector/eco_area_bad/log.txt
	@echo "eco5-plan-bad-operand_collector: the area plan refused a plan that loses timing, as it must"

$(COLLECTOR_ECO5)/6_1_fill.odb: $(COLLECTOR_ECO5)/eco_plan.tcl flow/operand_collector/eco_route.tcl flow/common/eco_detail_route.tcl
	rm -f $(COLLECTOR_ECO5)/6_* $(COLLECTOR_ECO5)/eco_routed.odb $(COLLECTOR_ECO5)/eco_after.spef
	cp $(COLLECTOR_BASE)/6_final.sdc $(COLLECTOR_ECO5)/6_1_fill.sdc
	cp $(COLLECTOR_BASE)/6_final.sdc $(COLLECTOR_ECO5)/6_final.sdc
	$(call eco_route_attempts,$(COLLECTOR_ECO5),taskset -c $(PARTITION_CPUS) $(call orfs_route,operand_collector,$(PARTITION_THREADS),run FLOW_VARIANT=eco5 \
	  RUN_SCRIPT=$(CURDIR)/flow/operand_collector/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	  ECO_INPUT_ODB=$(CURDIR)/$(COLLECTOR_ECO4)/6_1_fill.odb ECO_PLAN=$(CURDIR)/$<))
	taskset -c $(PARTITION_CPUS) $(call orfs_route,operand_collector,$(PARTITION_THREADS),run FLOW_VARIANT=eco5 \
	  RUN_SCRIPT=$(CURDIR)/flow/operand_collector/eco_timing_round2.tcl RUN_LOG_NAME_STEM=eco_check ECO_LABEL=after \
	  ECO_INPUT_ODB=$(CURDIR)/$@ ECO_SPEF=$(CURDIR)/$(COLLECTOR_ECO5)/eco_after.spef $(COLLECTOR_ECO4_SETTINGS))

$(COLLECTOR_ECO5)/6_final.gds: $(COLLECTOR_ECO5)/6_1_fill.odb
	rm -f $(COLLECTOR_ECO5)/6_final.odb $(COLLECTOR_ECO5)/6_final.gds $(COLLECTOR_ECO5)/6_final.def
	taskset -c $(PARTITION_CPUS) xvfb-run -a $(call orfs_route,operand_collector,$(PARTITION_THREADS),FLOW_VARIANT=eco5 do-6_report)
	taskset -c $(PARTITION_CPUS) $(call orfs_route,operand_collector,$(PARTITION_THREADS),FLOW_VARIANT=eco5 do-gds)

# Third timing round on the collector, from the area round's route (make eco6-operand_collector)
# The area round of the clean build left setup at SS -5.0 ps and input616/A, the port buffer of rd_data[1538],
# 96 um from its port with a 561 ps edge (run operand_collector-22). The round-two planner runs again with the
# fourth round's settings and also puts a repeater halfway between each input port and its loads where the port's
# net is over the slew limit (ECO_PORT_BUFFERS). The plan was tried on the third round's layout only, where it put
# one BUFx2 on rd_data[1538] and planned the rest as the fourth round did.
COLLECTOR_ECO6 := build/operand_collector/results/asap7/operand_collector/eco6
.PHONY: eco6-plan-operand_collector eco6-operand_collector
eco6-plan-operand_collector: $(COLLECTOR_ECO6)/eco_plan.tcl
eco6-operand_collector: $(COLLECTOR_ECO6)/6_final.gds

$(COLLECTOR_ECO6)/eco_plan.tcl: $(COLLECTOR_ECO5)/6_1_fill.odb flow/operand_collector/eco_timing_round2.tcl
	mkdir -p $(COLLECTOR_ECO6)
	rm -f $(COLLECTOR_ECO6)/6_* $(COLLECTOR_ECO6)/eco_*
	taskset -c $(PARTITION_CPUS) $(call orfs_route,operand_collector,$(PARTITION_THREADS),run FLOW_VARIANT=eco6 \
	  RUN_SCRIPT=$(CURDIR)/flow/operand_collector/eco_timing_round2.tcl RUN_LOG_NAME_STEM=eco_plan ECO_LABEL=before \
	  ECO_INPUT_ODB=$(CURDIR)/$(COLLECTOR_ECO5)/6_1_fill.odb ECO_SPEF=$(CURDIR)/$(COLLECTOR_ECO6)/eco_before.spef \
	  ECO_PLAN=$(CURDIR)/$@ $(COLLECTOR_ECO4_SETTINGS) ECO_PORT_BUFFERS=1)

$(COLLECTOR_ECO6)/6_1_fill.odb: $(COLLECTOR_ECO6)/eco_plan.tcl flow/operand_collector/eco_route.tcl flow/common/eco_detail_route.tcl
	rm -f $(COLLECTOR_ECO6)/6_* $(COLLECTOR_ECO6)/eco_routed.odb $(COLLECTOR_ECO6)/eco_after.spef
	cp $(COLLECTOR_BASE)/6_final.sdc $(COLLECTOR_ECO6)/6_1_fill.sdc
	cp $(COLLECTOR_BASE)/6_final.sdc $(COLLECTOR_ECO6)/6_final.sdc
	$(call eco_route_attempts,$(COLLECTOR_ECO6),taskset -c $(PARTITION_CPUS) $(call orfs_route,operand_collector,$(PARTITION_THREADS),run FLOW_VARIANT=eco6 \
	  RUN_SCRIPT=$(CURDIR)/flow/operand_collector/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	  ECO_INPUT_ODB=$(CURDIR)/$(COLLECTOR_ECO5)/6_1_fill.odb ECO_PLAN=$(CURDIR)/$<))
	taskset -c $(PARTITION_CPUS) $(call orfs_route,operand_collector,$(PARTITION_THREADS),run FLOW_VARIANT=eco6 \
	  RUN_SCRIPT=$(CURDIR)/flow/operand_collector/eco_timing_round2.tcl RUN_LOG_NAME_STEM=eco_check ECO_LABEL=after \
	  ECO_INPUT_ODB=$(CURDIR)/$@ ECO_SPEF=$(CURDIR)/$(COLLECTOR_ECO6)/eco_after.spef $(COLLECTOR_ECO4_SETTINGS) ECO_PORT_BUFFERS=1)

$(COLLECTOR_ECO6)/6_final.gds: $(COLLECTOR_ECO6)/6_1_fill.odb
	rm -f $(COLLECTOR_ECO6)/6_final.odb $(COLLECTOR_ECO6)/6_final.gds $(COLLECTOR_ECO6)/6_final.def
	taskset -c $(PARTITION_CPUS) xvfb-run -a $(call orfs_route,operand_collector,$(PARTITION_THREADS),FLOW_VARIANT=eco6 do-6_report)
	taskset -c $(PARTITION_CPUS) $(call orfs_route,operand_collector,$(PARTITION_THREADS),FLOW_VARIANT=eco6 do-gds)

# Show that the floorplan check fails on a damaged bank
check-bad-rf_bank: build/rf_bank/placed.odb
	BAD_SOURCE=build/rf_bank/placed.odb BAD_ODB=build/rf_bank/bad_placed.odb \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/floorplan_bad_rf_bank.tcl
	! CHECK_LEVEL=rf_bank CHECK_ODB=build/rf_bank/bad_placed.odb \
	  openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

# Show that the floorplan check fails on a damaged collector
check-bad-operand_collector: build/operand_collector/placed.odb
	BAD_SOURCE=build/operand_collector/placed.odb BAD_ODB=build/operand_collector/bad_placed.odb \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/floorplan_bad_operand_collector.tcl
	! CHECK_LEVEL=operand_collector CHECK_ODB=build/operand_collector/bad_placed.odb \
	  openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl > build/operand_collector/check_bad.log 2>&1
	grep -m 1 "^FAIL pins: .*{dsp_data\[0\] on top M5} {rd_data\[2047\] on right M4}" build/operand_collector/check_bad.log

# Both partitions side by side, three threads each
partitions-place:
	$(MAKE) PARTITION_CPUS=0-2 PARTITION_THREADS=3 place-rf_bank & bank=$$!; \
	$(MAKE) PARTITION_CPUS=3-5 PARTITION_THREADS=3 place-operand_collector; collector=$$?; \
	wait $$bank && test $$collector -eq 0

# Both partitions routed side by side, four threads each
partitions-route:
	$(MAKE) PARTITION_CPUS=0-3 PARTITION_THREADS=4 gds-rf_bank & bank=$$!; \
	$(MAKE) PARTITION_CPUS=4-7 PARTITION_THREADS=4 gds-operand_collector; collector=$$?; \
	wait $$bank && test $$collector -eq 0
