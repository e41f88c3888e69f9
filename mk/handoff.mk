# Hand-off views

# HANDOFF_SOURCE is the build folder that the views come from. With the default, build, make handoff builds every
# level to GDS, its views and its sign-off first. Another folder, such as a finished build elsewhere, is only read.
HANDOFF_SOURCE ?= build
HANDOFF_DIR ?= build/handoff
HANDOFF_CPUS ?= 13
HANDOFF_PARTITIONS := rf_bank operand_collector
HANDOFF_LEVELS := $(HANDOFF_PARTITIONS) lancers_oc
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := ss tt ff
HANDOFF_MONITOR := droop_thermal_monitor

.PHONY: handoff handoff-views handoff-check handoff-bad

# Build the levels, then collect and check their views
# The top reads the partitions' final views only when they exist as it starts, so it is built by a second make.
handoff:
ifeq ($(HANDOFF_SOURCE),build)
	$(MAKE) signoff-rf_bank signoff-operand_collector abstract-rf_bank abstract-operand_collector
	$(MAKE) signoff-lancers_oc TOP_VIEWS=final
endif
	$(MAKE) handoff-views
	$(MAKE) handoff-check

# Source of each view
handoff_gds := $(HANDOFF_LEVELS:%=$(HANDOFF_DIR)/gds/%.gds)
handoff_lef := $(HANDOFF_PARTITIONS:%=$(HANDOFF_DIR)/lef/%.lef) $(HANDOFF_DIR)/lef/$(HANDOFF_MONITOR).lef
handoff_lib := $(foreach level,$(HANDOFF_PARTITIONS) $(HANDOFF_MONITOR),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/lib/$(level)_%.lib))
handoff_netlists := $(HANDOFF_LEVELS:%=$(HANDOFF_DIR)/netlist/%.v)
handoff_spef := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/spef/$(level)_%.spef))
handoff_sdc := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_MODES:%=$(HANDOFF_DIR)/sdc/$(level)_%.sdc))
handoff_budgets := $(foreach level,$(HANDOFF_PARTITIONS),$(HANDOFF_MODES:%=$(HANDOFF_DIR)/budgets/$(level)_%.sdc))
handoff_views := $(handoff_gds) $(handoff_lef) $(handoff_lib) $(handoff_netlists) $(handoff_spef) $(handoff_sdc) \
  $(handoff_budgets)

handoff-views: $(handoff_views)

# Layouts
$(handoff_gds): $(HANDOFF_DIR)/gds/%.gds: $(HANDOFF_SOURCE)/%/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Abstracts and timing views of the partitions
# The abstract's rule writes the timing views too, one corner a session.
handoff_corner_name = $(patsubst ss,slow,$(patsubst tt,typical,$(patsubst ff,fast,$(1))))
handoff_corner_kit = $(patsubst ss,SS,$(patsubst tt,TT,$(patsubst ff,FF,$(1))))
define handoff_partition_views
$(HANDOFF_DIR)/lef/$(1).lef: $(HANDOFF_SOURCE)/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(1)_$(corner).lib): $(HANDOFF_DIR)/lib/$(1)_%.lib: \
  $(HANDOFF_SOURCE)/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $(HANDOFF_SOURCE)/$(1)/views/$(1)_$$(call handoff_corner_name,$$*).lib $$@
endef
$(foreach level,$(HANDOFF_PARTITIONS),$(eval $(call handoff_partition_views,$(level))))

# Monitor views as the power team's figures give them
$(HANDOFF_DIR)/lef/$(HANDOFF_MONITOR).lef: views/$(HANDOFF_MONITOR).lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/lib/$(HANDOFF_MONITOR)_%.lib): $(HANDOFF_DIR)/lib/$(HANDOFF_MONITOR)_%.lib: views/$(HANDOFF_MONITOR)_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Final netlists, without filler, tap and decap cells, under the names that the parasitics use
$(handoff_netlists): $(HANDOFF_DIR)/netlist/%.v: $(HANDOFF_SOURCE)/%/final.gds scripts/own/flat_inputs.tcl
	@mkdir -p $(@D) $(HANDOFF_DIR)/check
	OWN_LEVEL=$* OWN_ODB=$(HANDOFF_SOURCE)/$*/final.odb OWN_DIR=$(@D) taskset -c $(HANDOFF_CPUS) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/own/flat_inputs.tcl > $(HANDOFF_DIR)/check/netlist_$*.log 2>&1 || \
	  { cat $(HANDOFF_DIR)/check/netlist_$*.log; exit 1; }
	grep "flat-inputs: wrote" $(HANDOFF_DIR)/check/netlist_$*.log

# Parasitics that sign-off extracted at each corner
define handoff_spef_rule
$(HANDOFF_DIR)/spef/$(1)_$(2).spef: $(HANDOFF_SOURCE)/signoff_$(1)/report.json
	@mkdir -p $$(@D)
	cp $(HANDOFF_SOURCE)/signoff_$(1)/parasitics/$(call handoff_corner_kit,$(2)).spef $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rule,$(level),$(corner)))))

# Constraints of every level and mode
define handoff_sdc_rule
$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc: constraints/$(1)/$(2).sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

# Port budgets of the partitions from the plan
$(handoff_budgets) &: doc/plan.rst scripts/handoff/budgets.py
	@mkdir -p $(HANDOFF_DIR)/budgets
	python3 scripts/handoff/budgets.py doc/plan.rst $(HANDOFF_DIR)/budgets

# Read every view with the tool that uses it
handoff-check:
	taskset -c $(HANDOFF_CPUS) bash scripts/handoff/check.sh $(HANDOFF_DIR)

# Show that the check fails on a collector timing view that lacks a pin of its abstract, and that the budgets are
# not written from a plan that leaves the collector's dispatch outputs without one
# It reads the views that make handoff collected and builds nothing.
HANDOFF_BAD_DIR := build/handoff_bad
handoff-bad:
	@test -f $(HANDOFF_DIR)/lib/operand_collector_ss.lib || \
	  { echo "handoff-bad: FAIL $(HANDOFF_DIR) holds no views, run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_BAD_DIR)
	bash tests/cases/handoff_bad_views.sh $(HANDOFF_DIR) $(HANDOFF_BAD_DIR)
	HANDOFF_ONLY='lancers_oc_SS_sdc_func lancers_oc_TT_sdc_func' taskset -c $(HANDOFF_CPUS) \
	  bash scripts/handoff/check.sh $(HANDOFF_BAD_DIR) > $(HANDOFF_BAD_DIR)/check.log 2>&1; test $$? -ne 0
	grep "lancers_oc SS lancers_oc_func: FAIL operand_collector: abstract and timing view differ" $(HANDOFF_BAD_DIR)/check.log
	grep -q "lancers_oc_TT_sdc_func PASS" $(HANDOFF_BAD_DIR)/check.log
	grep "handoff-check: 1 passed, 1 failed" $(HANDOFF_BAD_DIR)/check.log
	bash tests/cases/handoff_budgets_bad.sh doc/plan.rst $(HANDOFF_BAD_DIR)/plan.rst
	mkdir -p $(HANDOFF_BAD_DIR)/generated
	python3 scripts/handoff/budgets.py $(HANDOFF_BAD_DIR)/plan.rst $(HANDOFF_BAD_DIR)/generated \
	  > $(HANDOFF_BAD_DIR)/budgets.log 2>&1; test $$? -ne 0
	grep "budgets: FAIL operand_collector func: no max output delay for dsp_data" $(HANDOFF_BAD_DIR)/budgets.log
	test -z "$$(ls $(HANDOFF_BAD_DIR)/generated)"
	@echo "handoff-bad: the check failed on the damaged slow view of the collector alone, and no budget was written"
	@echo "handoff-bad: from the plan without the dispatch budget, as they must"
