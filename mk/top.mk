# Top level implementation stages

include flow/common/orfs.mk

# Fourteen threads on fourteen pinned cores: the top runs alone once the partitions are built, and its detailed
# routes bind the build's time. Results repeat exactly at a fixed thread count, so the count is pinned here.
TOP_CPUS ?= 1-14
TOP_THREADS ?= 14

# Partition views
# TOP_VIEWS = placed takes the abstracts and timing views written from the placed partitions
# (abstract-lancers_oc), final those of the routed partitions in build/LEVEL/views, with their GDS. The final
# views are the default once both partitions have written them.
TOP_FINAL_VIEWS := $(and $(wildcard build/rf_bank/views/rf_bank.lef),$(wildcard build/operand_collector/views/operand_collector.lef))
TOP_VIEWS ?= $(if $(TOP_FINAL_VIEWS),final,placed)
ifeq ($(TOP_VIEWS),final)
TOP_BANK_VIEWS := $(CURDIR)/build/rf_bank/views
TOP_COLLECTOR_VIEWS := $(CURDIR)/build/operand_collector/views
else
TOP_BANK_VIEWS := $(CURDIR)/build/lancers_oc/abstract
TOP_COLLECTOR_VIEWS := $(CURDIR)/build/lancers_oc/abstract
endif
TOP_PARTITION_GDS := $(wildcard $(CURDIR)/build/rf_bank/final.gds $(CURDIR)/build/operand_collector/final.gds)
# With the final views, the top's synthesis waits for them (and make stops if they are missing)
ifeq ($(TOP_VIEWS),final)
TOP_VIEW_FILES := build/rf_bank/views/rf_bank.lef build/operand_collector/views/operand_collector.lef
endif
top_views = BANK_VIEWS=$(TOP_BANK_VIEWS) COLLECTOR_VIEWS=$(TOP_COLLECTOR_VIEWS) 'PARTITION_GDS=$(TOP_PARTITION_GDS)'

top_orfs = taskset -c $(TOP_CPUS) $(call orfs,lancers_oc,$(TOP_THREADS),$(top_views) $(1))
top_route = taskset -c $(TOP_CPUS) $(call orfs_route,lancers_oc,$(TOP_THREADS),$(top_views) $(1))

.PHONY: synth-lancers_oc floorplan-lancers_oc place-lancers_oc groute-lancers_oc early-lancers_oc
.PHONY: cts-lancers_oc route-lancers_oc gds-lancers_oc signoff-lancers_oc image-lancers_oc
.PHONY: check-lancers_oc check-bad-lancers_oc supply-lancers_oc

# Stage rules
# Each stage keeps its database. A stage whose inputs changed clears its own and later results, so ORFS
# starts again there and nowhere earlier.
lancers_oc_RESULTS := $(call orfs_results,lancers_oc)
lancers_oc_VIEWS := $(wildcard $(TOP_BANK_VIEWS)/rf_bank* $(TOP_COLLECTOR_VIEWS)/operand_collector*) \
  views/droop_thermal_monitor.lef $(wildcard views/droop_thermal_monitor_*.lib)
lancers_oc_SYNTH_INPUTS := $(wildcard rtl/common/*.sv rtl/top/*.sv) constraints/lancers_oc/func.sdc \
  flow/lancers_oc/config.mk flow/common/asap7.mk $(lancers_oc_VIEWS) $(TOP_VIEW_FILES)
lancers_oc_FLOORPLAN_INPUTS := flow/lancers_oc/floorplan.mk flow/lancers_oc/fastroute.tcl flow/lancers_oc/set_rc.tcl flow/lancers_oc/outline.py flow/lancers_oc/macros.tcl \
  flow/lancers_oc/pdn.tcl flow/lancers_oc/pdn_pins.tcl flow/lancers_oc/stack_keepout.tcl flow/common/floorplan_scan.tcl flow/common/scan.tcl
lancers_oc_PLACE_INPUTS := flow/lancers_oc/place.mk flow/lancers_oc/pins.tcl flow/lancers_oc/scan.tcl \
  flow/lancers_oc/legalize.tcl flow/lancers_oc/off_macros.tcl flow/lancers_oc/repair.tcl flow/lancers_oc/resize.tcl \
  flow/lancers_oc/supply.tcl flow/lancers_oc/derate.tcl \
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

build/lancers_oc/placed.odb: $(lancers_oc_RESULTS)/3_place.odb flow/common/report.tcl
	cp $< $@
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=report_place \
	  REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc REPORT_STAGE=place \
	  REPORT_SUMMARY=$(CURDIR)/build/lancers_oc/place_summary.txt REPORT_ROW=$(CURDIR)/build/lancers_oc/place_row.csv)

# Route the placed top globally, with its congestion map, to judge a floorplan before the clock tree
build/lancers_oc/groute.odb: build/lancers_oc/placed.odb flow/common/groute.tcl
	xvfb-run -a $(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/common/groute.tcl RUN_LOG_NAME_STEM=groute \
	  GROUTE_ODB=$(CURDIR)/$@ GROUTE_IMAGE=$(CURDIR)/build/lancers_oc/congestion.png \
	  GROUTE_SUMMARY=$(CURDIR)/build/lancers_oc/groute_summary.txt)

groute-lancers_oc: build/lancers_oc/groute.odb

# Clock tree, with timing repair on the built tree
lancers_oc_CTS_INPUTS := flow/lancers_oc/route.mk flow/lancers_oc/cts_pre.tcl flow/lancers_oc/cts_post.tcl flow/lancers_oc/off_macros.tcl \
  flow/lancers_oc/clock_tree.tcl flow/lancers_oc/route_supply.tcl flow/common/route.mk flow/common/clock_tree.tcl
$(lancers_oc_RESULTS)/4_cts.odb: $(lancers_oc_RESULTS)/3_place.odb $(lancers_oc_CTS_INPUTS)
	rm -f $(lancers_oc_RESULTS)/4_* $(lancers_oc_RESULTS)/5_* $(lancers_oc_RESULTS)/6_*
	$(call top_route,do-cts)

# Global route with repair on its parasitics
$(lancers_oc_RESULTS)/5_1_grt.odb: $(lancers_oc_RESULTS)/4_cts.odb flow/lancers_oc/fastroute.tcl flow/lancers_oc/groute_layers.tcl \
  flow/lancers_oc/groute_post.tcl flow/lancers_oc/set_rc.tcl flow/lancers_oc/route_supply.tcl
	rm -f $(lancers_oc_RESULTS)/5_* $(lancers_oc_RESULTS)/6_*
	$(call top_route,do-5_1_grt)

# Detailed route, filler cells and their supplies
$(lancers_oc_RESULTS)/5_route.odb: $(lancers_oc_RESULTS)/5_1_grt.odb flow/common/connect.tcl
	rm -f $(lancers_oc_RESULTS)/5_2_* $(lancers_oc_RESULTS)/5_3_* $(lancers_oc_RESULTS)/5_route.* $(lancers_oc_RESULTS)/6_*
	$(call top_route,do-5_2_route do-5_3_fillcell)
	CONNECT_IN=$(lancers_oc_RESULTS)/5_3_fillcell.odb CONNECT_OUT=$(lancers_oc_RESULTS)/5_3_fillcell.odb \
	  taskset -c $(TOP_CPUS) openroad -no_init -no_splash -exit -threads 1 flow/common/connect.tcl
	$(call top_route,do-5_route do-5_route.sdc)

# Final database, extraction and GDS
# The merge draws the cells that the partitions share two or three times over, so they are drawn once again.
$(lancers_oc_RESULTS)/6_final.gds: $(lancers_oc_RESULTS)/5_route.odb flow/lancers_oc/final_pre.tcl flow/lancers_oc/gds_single.py
	rm -f $(lancers_oc_RESULTS)/6_*
	xvfb-run -a $(call top_route,do-finish)
	$(call top_route,do-gds)
	$(PYTHON_EXE) flow/lancers_oc/gds_single.py $@ $@ rf_bank=build/rf_bank/final.gds \
	  operand_collector=build/operand_collector/final.gds

# ECO on the routed top (make eco-lancers_oc), the first of five rounds; the fifth's result (variant eco6) is final
# The plan comes from the extracted layout, timed as sign-off does: branch buffers of the tree that stand far
# from their leaves move toward them where that brings the port registers nearer the mean by more than the
# estimate's own error, delay cells whose nets reach no port leave the setup paths where hold allows, larger
# cells take setup paths and slew misses, new buffers split the nets whose far loads still miss, and hold
# misses take slower buffers or delay cells; the long nets of its new buffers are named for guides of their
# own. A second session
# places the changes, cuts the grid's via stacks from M5 to M8 to eight rows (grid_stacks.tcl), gives the named
# nets guides on M4 to M7 and every other touched net the guides it had, removes the changed nets' wires and
# routes the whole layout in detail with every other net's guides and wires kept. A third extracts the result
# and reports its timing. Extraction rewrites the wires of its own session, hence the separate
# sessions.
lancers_oc_FINAL_VARIANT := eco6
lancers_oc_FINAL_RESULTS := build/lancers_oc/results/asap7/lancers_oc/$(lancers_oc_FINAL_VARIANT)
TOP_ECO := build/lancers_oc/results/asap7/lancers_oc/eco
TOP_ECO_SETTINGS := ECO_SDC=$(CURDIR)/constraints/lancers_oc/func.sdc ECO_MAX_SLEW_PS=320 ECO_SETUP_MARGIN=10 \
  ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=5 ECO_PORT_WINDOW=30 ECO_GUIDE_REACH=30 ECO_WIRE_R_SCALE=1.5 ECO_WIRE_C_SCALE=1.8
# Finish a round: the flow's final report and GDS, with the partitions' layouts merged in once
# The merge draws the cells that the partitions share two or three times over, so they are drawn once again.
# $(1) is the round, empty for the first.
define top_eco_gds
$$(TOP_ECO$(1))/6_final.gds: $$(TOP_ECO$(1))/6_1_fill.odb flow/lancers_oc/final_pre.tcl flow/lancers_oc/gds_single.py
	rm -f $$(TOP_ECO$(1))/6_final.odb $$(TOP_ECO$(1))/6_final.gds $$(TOP_ECO$(1))/6_final.def
	xvfb-run -a $$(call top_route,FLOW_VARIANT=eco$(1) do-6_report)
	$$(call top_route,FLOW_VARIANT=eco$(1) do-gds)
	$$(PYTHON_EXE) flow/lancers_oc/gds_single.py $$@ $$@ rf_bank=build/rf_bank/final.gds \
	  operand_collector=build/operand_collector/final.gds
endef

.PHONY: eco-plan-lancers_oc eco-lancers_oc
eco-plan-lancers_oc: $(TOP_ECO)/eco_plan.tcl
eco-lancers_oc: $(TOP_ECO)/6_final.gds

$(TOP_ECO)/eco_plan.tcl: $(lancers_oc_RESULTS)/6_final.gds flow/lancers_oc/eco_timing.tcl flow/lancers_oc/eco_session.tcl \
  flow/common/eco_plan.tcl
	mkdir -p $(TOP_ECO)
	rm -f $(TOP_ECO)/6_* $(TOP_ECO)/eco_*
	$(call top_route,run FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/lancers_oc/eco_timing.tcl RUN_LOG_NAME_STEM=eco_plan \
	  ECO_LABEL=before ECO_INPUT_ODB=$(CURDIR)/$(lancers_oc_RESULTS)/6_1_fill.odb \
	  ECO_SPEF=$(CURDIR)/$(TOP_ECO)/eco_before.spef ECO_PLAN=$(CURDIR)/$@ $(TOP_ECO_SETTINGS))

$(TOP_ECO)/6_1_fill.odb: $(TOP_ECO)/eco_plan.tcl flow/common/eco_route.tcl flow/common/eco_detail_route.tcl flow/lancers_oc/grid_stacks.tcl \
  flow/common/eco_guides.tcl
	rm -f $(TOP_ECO)/6_* $(TOP_ECO)/eco_routed.odb $(TOP_ECO)/eco_after.spef
	cp $(lancers_oc_RESULTS)/6_final.sdc $(TOP_ECO)/6_1_fill.sdc
	cp $(lancers_oc_RESULTS)/6_final.sdc $(TOP_ECO)/6_final.sdc
	$(call eco_route_attempts,$(TOP_ECO),$(call top_route,run FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	  ECO_INPUT_ODB=$(CURDIR)/$(lancers_oc_RESULTS)/6_1_fill.odb ECO_PLAN=$(CURDIR)/$< \
	  ECO_GROUTE_TCL=$(CURDIR)/flow/lancers_oc/groute_layers.tcl ECO_PRE_ROUTE_TCL=$(CURDIR)/flow/lancers_oc/grid_stacks.tcl \
	  'ECO_GUIDE_BLOCKED=$(TOP_ECO_GUIDE_BLOCKED)' 'ECO_GUIDE_LAYERS=$(TOP_ECO_GUIDE_LAYERS)' ECO_GUIDE_HALF_WIDTH=3 \
	  ECO_KEEP_GUIDES=1))
	$(call top_route,run FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/lancers_oc/eco_timing.tcl RUN_LOG_NAME_STEM=eco_check \
	  ECO_LABEL=after ECO_INPUT_ODB=$(CURDIR)/$@ ECO_SPEF=$(CURDIR)/$(TOP_ECO)/eco_after.spef $(TOP_ECO_SETTINGS))

# Second ECO round on the first round's routed top (make eco2-lancers_oc)
# The plan (eco_timing_round2.tcl) takes delay cells off failing setup paths, names the long nets of failing
# paths and slew misses for guides of their own and times them on those guides' wire, sizes cells, delays the
# clock of early registers on port paths and brings late ones forward, mends the leaves over the clock slew
# limit, resizes drivers and repeats nets over the slew limit, repairs hold with a margin of its own at the
# macros' pins, and names the long nets of its own changes for guides too. The route session replays it, gives
# the named nets guides on M4 to M7 as the third round does, keeps every other touched net's guides, gives the
# grid's stacks under the 1.6 um M8 rows a second array (grid_arrays.tcl) and six V5 cuts to the rails' stacks
# (grid_cuts.tcl), and routes the whole layout in detail.
TOP_ECO2 := build/lancers_oc/results/asap7/lancers_oc/eco2
TOP_ECO2_SETTINGS := ECO_SDC=$(CURDIR)/constraints/lancers_oc/func.sdc ECO_MAX_SLEW_PS=320 ECO_SETUP_MARGIN=10 \
  ECO_HOLD_MARGIN=5 ECO_MACRO_HOLD_MARGIN=15 ECO_SLEW_MARGIN=5 ECO_PORT_WINDOW=40 ECO_CLOCK_SLEW_PS=75 \
  ECO_REPEAT_SPACING=60 ECO_GUIDE_REACH=30 ECO_GUIDE_HOLD_ROOM=60 ECO_GUIDE_RC_SCALE=1.2 ECO_WIRE_R_SCALE=1.5 \
  ECO_WIRE_C_SCALE=1.8
TOP_ECO_GUIDE_BLOCKED := {166.8 106.3 342.7 166.4}
TOP_ECO_GUIDE_LAYERS := {M4 M6} {M5 M7}
.PHONY: eco2-plan-lancers_oc eco2-lancers_oc
eco2-plan-lancers_oc: $(TOP_ECO2)/eco_plan.tcl
eco2-lancers_oc: $(TOP_ECO2)/6_final.gds

$(TOP_ECO2)/eco_plan.tcl: $(TOP_ECO)/6_1_fill.odb flow/lancers_oc/eco_timing_round2.tcl flow/lancers_oc/eco_session.tcl \
  flow/lancers_oc/eco_clock.tcl flow/common/eco_plan.tcl
	mkdir -p $(TOP_ECO2)
	rm -f $(TOP_ECO2)/6_* $(TOP_ECO2)/eco_*
	$(call top_route,run FLOW_VARIANT=eco2 RUN_SCRIPT=$(CURDIR)/flow/lancers_oc/eco_timing_round2.tcl \
	  RUN_LOG_NAME_STEM=eco_plan ECO_LABEL=before ECO_INPUT_ODB=$(CURDIR)/$(TOP_ECO)/6_1_fill.odb \
	  ECO_SPEF=$(CURDIR)/$(TOP_ECO2)/eco_before.spef ECO_PLAN=$(CURDIR)/$@ $(TOP_ECO2_SETTINGS))

$(TOP_ECO2)/6_1_fill.odb: $(TOP_ECO2)/eco_plan.tcl flow/common/eco_route.tcl flow/common/eco_detail_route.tcl flow/lancers_oc/grid_round2.tcl \
  flow/lancers_oc/grid_arrays.tcl flow/lancers_oc/grid_cuts.tcl flow/common/eco_guides.tcl
	rm -f $(TOP_ECO2)/6_* $(TOP_ECO2)/eco_routed.odb $(TOP_ECO2)/eco_after.spef
	cp $(TOP_ECO)/6_final.sdc $(TOP_ECO2)/6_1_fill.sdc
	cp $(TOP_ECO)/6_final.sdc $(TOP_ECO2)/6_final.sdc
	$(call eco_route_attempts,$(TOP_ECO2),$(call top_route,run FLOW_VARIANT=eco2 RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	  ECO_INPUT_ODB=$(CURDIR)/$(TOP_ECO)/6_1_fill.odb ECO_PLAN=$(CURDIR)/$< \
	  ECO_GROUTE_TCL=$(CURDIR)/flow/lancers_oc/groute_layers.tcl ECO_PRE_ROUTE_TCL=$(CURDIR)/flow/lancers_oc/grid_round2.tcl \
	  'ECO_GUIDE_BLOCKED=$(TOP_ECO_GUIDE_BLOCKED)' 'ECO_GUIDE_LAYERS=$(TOP_ECO_GUIDE_LAYERS)' ECO_GUIDE_HALF_WIDTH=3 \
	  ECO_KEEP_GUIDES=1))
	$(call top_route,run FLOW_VARIANT=eco2 RUN_SCRIPT=$(CURDIR)/flow/lancers_oc/eco_timing.tcl RUN_LOG_NAME_STEM=eco_check \
	  ECO_LABEL=after ECO_INPUT_ODB=$(CURDIR)/$@ ECO_SPEF=$(CURDIR)/$(TOP_ECO2)/eco_after.spef $(TOP_ECO_SETTINGS))

# Third ECO round on the second round's routed top (make eco4-lancers_oc)
# The plan (eco_round4.tcl) first takes the late port registers' branch of the tree off its detour and sizes
# their leaves (eco_tree.tcl), then takes hold buffers off the failing setup paths, names the long nets of failing
# paths and slew misses for guides of their own and times them on those guides' wire, sizes cells for setup,
# slew and the clock leaf (ECO_CLOCK_SLEW_PS at SS) and repairs hold, then names the long nets of its own changes
# too. The route session gives the named nets guides on M4 to M7, seven global-route cells wide (eco_guides.tcl;
# on M6 and M7 alone and three cells wide, a trial's detailed route spent over 20 minutes on one pass), their
# horizontal legs kept off the collector, whose abstract blocks M1 to M6 (ECO_GUIDE_BLOCKED, in um); every other
# net that the plan touches keeps the guides that it and the nets it was made from had before (ECO_KEEP_GUIDES).
# It then routes the whole layout in detail.
TOP_ECO4 := build/lancers_oc/results/asap7/lancers_oc/eco4
TOP_ECO4_SETTINGS := ECO_SDC=$(CURDIR)/constraints/lancers_oc/func.sdc ECO_MAX_SLEW_PS=320 ECO_SETUP_MARGIN=10 \
  ECO_HOLD_MARGIN=5 ECO_MACRO_HOLD_MARGIN=15 ECO_SLEW_MARGIN=5 ECO_PORT_WINDOW=40 ECO_CLOCK_SLEW_PS=64 \
  ECO_GUIDE_REACH=30 ECO_GUIDE_HOLD_ROOM=60 ECO_GUIDE_RC_SCALE=1.2 ECO_WIRE_R_SCALE=1.5 ECO_WIRE_C_SCALE=1.8
.PHONY: eco4-plan-lancers_oc eco4-lancers_oc
eco4-plan-lancers_oc: $(TOP_ECO4)/eco_plan.tcl
eco4-lancers_oc: $(TOP_ECO4)/6_final.gds

$(TOP_ECO4)/eco_plan.tcl: $(TOP_ECO2)/6_1_fill.odb flow/lancers_oc/eco_round4.tcl flow/lancers_oc/eco_session.tcl \
  flow/lancers_oc/eco_clock.tcl flow/lancers_oc/eco_tree.tcl flow/common/eco_plan.tcl
	mkdir -p $(TOP_ECO4)
	rm -f $(TOP_ECO4)/6_* $(TOP_ECO4)/eco_*
	$(call top_route,run FLOW_VARIANT=eco4 RUN_SCRIPT=$(CURDIR)/flow/lancers_oc/eco_round4.tcl \
	  RUN_LOG_NAME_STEM=eco_plan ECO_LABEL=before ECO_INPUT_ODB=$(CURDIR)/$(TOP_ECO2)/6_1_fill.odb \
	  ECO_SPEF=$(CURDIR)/$(TOP_ECO4)/eco_before.spef ECO_PLAN=$(CURDIR)/$@ $(TOP_ECO4_SETTINGS))

$(TOP_ECO4)/6_1_fill.odb: $(TOP_ECO4)/eco_plan.tcl flow/common/eco_route.tcl flow/common/eco_detail_route.tcl flow/common/eco_guides.tcl
	rm -f $(TOP_ECO4)/6_* $(TOP_ECO4)/eco_routed.odb $(TOP_ECO4)/eco_after.spef
	cp $(TOP_ECO2)/6_final.sdc $(TOP_ECO4)/6_1_fill.sdc
	cp $(TOP_ECO2)/6_final.sdc $(TOP_ECO4)/6_final.sdc
	$(call eco_route_attempts,$(TOP_ECO4),$(call top_route,run FLOW_VARIANT=eco4 RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	  ECO_INPUT_ODB=$(CURDIR)/$(TOP_ECO2)/6_1_fill.odb ECO_PLAN=$(CURDIR)/$< \
	  ECO_GROUTE_TCL=$(CURDIR)/flow/lancers_oc/groute_layers.tcl 'ECO_GUIDE_BLOCKED=$(TOP_ECO_GUIDE_BLOCKED)' \
	  'ECO_GUIDE_LAYERS=$(TOP_ECO_GUIDE_LAYERS)' ECO_GUIDE_HALF_WIDTH=3 ECO_KEEP_GUIDES=1))
	$(call top_route,run FLOW_VARIANT=eco4 RUN_SCRIPT=$(CURDIR)/flow/lancers_oc/eco_timing.tcl RUN_LOG_NAME_STEM=eco_check \
	  ECO_LABEL=after ECO_INPUT_ODB=$(CURDIR)/$@ ECO_SPEF=$(CURDIR)/$(TOP_ECO4)/eco_after.spef $(TOP_ECO_SETTINGS))

# Fourth ECO round on the third round's routed top (make eco5-lancers_oc)
# The plan (eco_round5.tcl) repairs what the third round's route left, on its extracted wires: the flow's hold
# buffers and delay cells off failing setup paths, larger cells for setup, slew and the clock leaves, and hold
# with chains of the two smaller delay cells. It adds no long net; every net that it touches keeps its guides.
TOP_ECO5 := build/lancers_oc/results/asap7/lancers_oc/eco5
TOP_ECO5_SETTINGS := $(TOP_ECO4_SETTINGS) ECO_REPEAT_SPACING=60
.PHONY: eco5-plan-lancers_oc eco5-lancers_oc
eco5-plan-lancers_oc: $(TOP_ECO5)/eco_plan.tcl
eco5-lancers_oc: $(TOP_ECO5)/6_final.gds

$(TOP_ECO5)/eco_plan.tcl: $(TOP_ECO4)/6_1_fill.odb flow/lancers_oc/eco_round5.tcl flow/lancers_oc/eco_session.tcl \
  flow/lancers_oc/eco_clock.tcl flow/common/eco_plan.tcl
	mkdir -p $(TOP_ECO5)
	rm -f $(TOP_ECO5)/6_* $(TOP_ECO5)/eco_*
	$(call top_route,run FLOW_VARIANT=eco5 RUN_SCRIPT=$(CURDIR)/flow/lancers_oc/eco_round5.tcl \
	  RUN_LOG_NAME_STEM=eco_plan ECO_LABEL=before ECO_INPUT_ODB=$(CURDIR)/$(TOP_ECO4)/6_1_fill.odb \
	  ECO_SPEF=$(CURDIR)/$(TOP_ECO5)/eco_before.spef ECO_PLAN=$(CURDIR)/$@ $(TOP_ECO5_SETTINGS))

$(TOP_ECO5)/6_1_fill.odb: $(TOP_ECO5)/eco_plan.tcl flow/common/eco_route.tcl flow/common/eco_detail_route.tcl
	rm -f $(TOP_ECO5)/6_* $(TOP_ECO5)/eco_routed.odb $(TOP_ECO5)/eco_after.spef
	cp $(TOP_ECO4)/6_final.sdc $(TOP_ECO5)/6_1_fill.sdc
	cp $(TOP_ECO4)/6_final.sdc $(TOP_ECO5)/6_final.sdc
	$(call eco_route_attempts,$(TOP_ECO5),$(call top_route,run FLOW_VARIANT=eco5 RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	  ECO_INPUT_ODB=$(CURDIR)/$(TOP_ECO4)/6_1_fill.odb ECO_PLAN=$(CURDIR)/$< \
	  ECO_GROUTE_TCL=$(CURDIR)/flow/lancers_oc/groute_layers.tcl ECO_KEEP_GUIDES=1))
	$(call top_route,run FLOW_VARIANT=eco5 RUN_SCRIPT=$(CURDIR)/flow/lancers_oc/eco_timing.tcl RUN_LOG_NAME_STEM=eco_check \
	  ECO_LABEL=after ECO_INPUT_ODB=$(CURDIR)/$@ ECO_SPEF=$(CURDIR)/$(TOP_ECO5)/eco_after.spef $(TOP_ECO_SETTINGS))

# Drop ECO round on the fourth round's routed top (make eco6-lancers_oc), the top's final variant
# Sign-off's power and drop analysis of the fourth round's layout, in a folder of its own, gives the plan
# (eco_drop.tcl) each cell's supply voltage and power; the plan moves cells off the rail segments over the drop
# target to places beside the grid's stacks. The route session legalizes each moved cell at the nearest free
# site and routes its nets again, the long ones on guides of their own, and every other touched net on the
# guides that it had.
TOP_ECO6 := build/lancers_oc/results/asap7/lancers_oc/eco6
TOP_DROP := build/lancers_oc/drop_eco5
TOP_ECO6_SETTINGS := $(TOP_ECO_SETTINGS) ECO_DROP_DIR=$(CURDIR)/$(TOP_DROP) ECO_DROP_TARGET=1.4 ECO_DROP_MARGIN=0.05 \
  ECO_DROP_MIN_UW=1.0 ECO_DROP_REACH=10 ECO_DROP_SLACK=30 ECO_GUIDE_REACH=30 ECO_GUIDE_RC_SCALE=1.2
.PHONY: eco6-plan-lancers_oc eco6-lancers_oc
eco6-plan-lancers_oc: $(TOP_ECO6)/eco_plan.tcl
eco6-lancers_oc: $(TOP_ECO6)/6_final.gds

# The analysis counts each partition with its own sign-off run's power, so it waits for those runs. Its verdict
# may be FAIL (exit 1), since the drop is what the round repairs; any other exit, or a missing map, stops make.
$(TOP_DROP)/report.json: $(TOP_ECO5)/6_final.gds $(if $(TOP_VIEW_FILES),build/signoff_rf_bank/report.json \
  build/signoff_operand_collector/report.json)
	cp $(lancers_oc_RESULTS)/1_2_yosys.v build/lancers_oc/synth.v
	taskset -c $(TOP_CPUS) signoff run signoff/lancers_oc.toml --only power,ir -j $(TOP_THREADS) --out $(TOP_DROP) \
	  -D layout=$(TOP_ECO5)/6_final \
	  -D bank_views=$(TOP_BANK_VIEWS:$(CURDIR)/%=%) -D collector_views=$(TOP_COLLECTOR_VIEWS:$(CURDIR)/%=%) || test $$? = 1
	test -s $(TOP_DROP)/ir/VDD.voltage.csv && test -s $(TOP_DROP)/ir/VSS.voltage.csv && test -s $(TOP_DROP)/power/instances.tsv

$(TOP_ECO6)/eco_plan.tcl: $(TOP_DROP)/report.json $(TOP_ECO5)/6_1_fill.odb flow/lancers_oc/eco_drop.tcl \
  flow/lancers_oc/eco_session.tcl flow/common/eco_plan.tcl
	mkdir -p $(TOP_ECO6)
	rm -f $(TOP_ECO6)/6_* $(TOP_ECO6)/eco_*
	$(call top_route,run FLOW_VARIANT=eco6 RUN_SCRIPT=$(CURDIR)/flow/lancers_oc/eco_drop.tcl \
	  RUN_LOG_NAME_STEM=eco_plan ECO_LABEL=before ECO_INPUT_ODB=$(CURDIR)/$(TOP_ECO5)/6_1_fill.odb \
	  ECO_SPEF=$(CURDIR)/$(TOP_ECO6)/eco_before.spef ECO_PLAN=$(CURDIR)/$@ $(TOP_ECO6_SETTINGS))

$(TOP_ECO6)/6_1_fill.odb: $(TOP_ECO6)/eco_plan.tcl flow/common/eco_route.tcl flow/common/eco_detail_route.tcl flow/common/eco_guides.tcl
	rm -f $(TOP_ECO6)/6_* $(TOP_ECO6)/eco_routed.odb $(TOP_ECO6)/eco_after.spef
	cp $(TOP_ECO5)/6_final.sdc $(TOP_ECO6)/6_1_fill.sdc
	cp $(TOP_ECO5)/6_final.sdc $(TOP_ECO6)/6_final.sdc
	$(call eco_route_attempts,$(TOP_ECO6),$(call top_route,run FLOW_VARIANT=eco6 RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	  ECO_INPUT_ODB=$(CURDIR)/$(TOP_ECO5)/6_1_fill.odb ECO_PLAN=$(CURDIR)/$< \
	  ECO_GROUTE_TCL=$(CURDIR)/flow/lancers_oc/groute_layers.tcl 'ECO_GUIDE_BLOCKED=$(TOP_ECO_GUIDE_BLOCKED)' \
	  'ECO_GUIDE_LAYERS=$(TOP_ECO_GUIDE_LAYERS)' ECO_GUIDE_HALF_WIDTH=3 ECO_KEEP_GUIDES=1))
	$(call top_route,run FLOW_VARIANT=eco6 RUN_SCRIPT=$(CURDIR)/flow/lancers_oc/eco_timing.tcl RUN_LOG_NAME_STEM=eco_check \
	  ECO_LABEL=after ECO_INPUT_ODB=$(CURDIR)/$@ ECO_SPEF=$(CURDIR)/$(TOP_ECO6)/eco_after.spef $(TOP_ECO_SETTINGS))

$(eval $(call top_eco_gds,))
$(foreach round,2 4 5 6,$(eval $(call top_eco_gds,$(round))))

build/lancers_oc/final.gds: $(lancers_oc_FINAL_RESULTS)/6_final.gds flow/common/report.tcl
	cp $(lancers_oc_FINAL_RESULTS)/6_final.odb build/lancers_oc/final.odb
	cp $(lancers_oc_RESULTS)/1_2_yosys.v build/lancers_oc/synth.v
	cp $< $@
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=report_final \
	  REPORT_ODB=6_final.odb REPORT_SDC=6_final.sdc REPORT_STAGE=final FLOW_VARIANT=$(lancers_oc_FINAL_VARIANT) \
	  REPORT_SPEF=$(CURDIR)/$(lancers_oc_FINAL_RESULTS)/6_final.spef \
	  REPORT_SUMMARY=$(CURDIR)/build/lancers_oc/final_summary.txt REPORT_ROW=$(CURDIR)/build/lancers_oc/final_row.csv)

synth-lancers_oc: $(lancers_oc_RESULTS)/1_synth.odb
floorplan-lancers_oc: $(lancers_oc_RESULTS)/2_floorplan.odb
place-lancers_oc: build/lancers_oc/placed.odb
cts-lancers_oc: $(lancers_oc_RESULTS)/4_cts.odb
route-lancers_oc: $(lancers_oc_RESULTS)/5_route.odb
gds-lancers_oc: build/lancers_oc/final.gds

# Sign-off of the final layout
build/signoff_lancers_oc/report.json: build/lancers_oc/final.gds
	taskset -c $(TOP_CPUS) signoff run signoff/lancers_oc.toml -j $(TOP_THREADS) --out build/signoff_lancers_oc \
	  -D bank_views=$(TOP_BANK_VIEWS:$(CURDIR)/%=%) -D collector_views=$(TOP_COLLECTOR_VIEWS:$(CURDIR)/%=%)

signoff-lancers_oc: build/signoff_lancers_oc/report.json

# Draw the routed top for the README
# flow/common/picture.py generates the picture from the routed database. It shows the partitions, staging SRAMs
# and monitor as labelled boxes and the top's signal wires in one colour a layer. The supply mesh is special
# wiring and stays out of the picture. TOP_PICTURE_ODB draws another database, and the caption names the run.
TOP_PICTURE_ODB ?= build/lancers_oc/final.odb
TOP_PICTURE_RUN ?= lancers_oc-19
runs/lancers_oc-layout.png: build/lancers_oc/final.gds flow/common/picture.py
	taskset -c $(TOP_CPUS) $(PYTHON_EXE) flow/common/picture.py --odb $(TOP_PICTURE_ODB) --png $@ \
	  --title 'Routed top, run $(TOP_PICTURE_RUN)' \
	  --region 'bank 0=u_bank0' --region 'bank 1=u_bank1' --region 'bank 2=u_bank2' --region 'bank 3=u_bank3' \
	  --region 'collector=u_collector' --region 'staging SRAMs=u_staging_buffer.g_sram[*].u_sram' \
	  --region 'monitor=u_monitor'

image-lancers_oc: runs/lancers_oc-layout.png

# Hold every legal database of the top to its supply connections
# Before detailed placement the cells stand off the rows, so their rails reach no grid yet.
supply-lancers_oc: build/lancers_oc/placed.odb
	for odb in build/lancers_oc/placed.odb $(wildcard $(lancers_oc_RESULTS)/3_5_*.odb $(lancers_oc_RESULTS)/[456]_*.odb) \
	  $(wildcard build/lancers_oc/final.odb); do \
	  echo "supply check of $$odb"; \
	  CHECK_ODB=$$odb openroad -no_init -no_splash -exit -threads 1 scripts/check_supply.tcl || exit 1; \
	done

# Hold the placed top to its floorplan and scan targets
check-lancers_oc: build/lancers_oc/placed.odb
	CHECK_ODB=build/lancers_oc/placed.odb openroad -no_init -no_splash -exit -threads 1 flow/lancers_oc/check_top.tcl

# Show that the top's check fails on a damaged copy
check-bad-lancers_oc: build/lancers_oc/placed.odb
	BAD_SOURCE=build/lancers_oc/placed.odb BAD_ODB=build/lancers_oc/bad_placed.odb \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/floorplan_bad_lancers_oc.tcl
	! CHECK_ODB=build/lancers_oc/bad_placed.odb openroad -no_init -no_splash -exit -threads 1 flow/lancers_oc/check_top.tcl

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
