# Continuous integration

CI_CHECKS ?= lock,design,bench,coverage,mutants
TOP_SYNTH_NETLIST = $(call orfs_results,lancers_oc)/1_2_yosys.v

.PHONY: ci ci-function ci-flow ci-early supply-%

ci: ci-function ci-flow ci-early

# Check the sources, the bench and its mutants at each level
ci-function:
	$(MAKE) test TEST_CHECKS=$(CI_CHECKS)

# Place both partitions, then hold them to their floorplan, scan and supply targets
ci-flow:
	$(MAKE) partitions-place
	$(MAKE) check-rf_bank check-operand_collector supply-rf_bank supply-operand_collector

# Judge every level's constraints before routing
ci-early: ci-flow
	$(MAKE) early-rf_bank early-operand_collector
	$(MAKE) abstract-lancers_oc synth-lancers_oc
	signoff run signoff/lancers_oc.toml --early $(TOP_SYNTH_NETLIST) --out build/signoff_early_top_synth

# Find supply pins that no supply net reaches
supply-%: build/%/placed.odb
	CHECK_ODB=build/$*/placed.odb openroad -no_init -no_splash -exit -threads 1 scripts/check_supply.tcl

# Show that the supply check fails on a cell with its supplies cut
supply-bad-%: build/%/placed.odb
	GOOD_ODB=build/$*/placed.odb BAD_ODB=build/$*/supply_bad.odb openroad -no_init -no_splash -exit -threads 1 tests/cases/supply_bad.tcl
	! CHECK_ODB=build/$*/supply_bad.odb openroad -no_init -no_splash -exit -threads 1 scripts/check_supply.tcl
