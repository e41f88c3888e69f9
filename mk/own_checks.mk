# The project's own checks beside sign-off

OWN_CPUS ?= 8-10
OWN_THREADS ?= 3
OWN_CHECKS := reset-x scan-shift scan-proof scan-out slvt utilization channels monitor flat-timing

# Run an OpenROAD script as a check: it passes with a zero exit, a PASS line and no FAIL line
own_openroad = timeout 1800 taskset -c $(OWN_CPUS) openroad -no_init -no_splash -exit -threads 1 $(1) > $(2) 2>&1; \
  status=$$?; grep -E '^own-' $(2); test $$status -eq 0 && grep -q -E '^own-[a-z-]+: PASS' $(2) && \
  ! grep -q -E '^own-[a-z-]+: FAIL' $(2)

.PHONY: own-scan-shift-rf_bank own-scan-shift-operand_collector own-scan-shift-lancers_oc
.PHONY: own-flat-timing-placed own-scan-proof own-scan-proof-bad
.PHONY: own-checks own-checks-bad $(addprefix own-,$(OWN_CHECKS)) $(addsuffix -bad,$(addprefix own-,$(OWN_CHECKS)))

# Run every check, then fail if any failed
own-checks:
	@passed=0; failed=0; missed=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory own-$$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	test -z "$$missed" || echo "own-checks: failed:$$missed"; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Show that each check fails on its bad input
own-checks-bad: $(addsuffix -bad,$(addprefix own-,$(OWN_CHECKS)))

# Control outputs known after reset, in Icarus
own-reset-x:
	taskset -c $(OWN_CPUS) bash scripts/own/reset_x.sh

own-reset-x-bad:
	OWN_OUT=build/own/reset_x_bad OWN_REPLACE=tests/cases/own_reset_x taskset -c $(OWN_CPUS) \
	  bash scripts/own/reset_x.sh > build/own/reset_x_bad.log 2>&1; test $$? -ne 0
	grep -m 3 "FAIL unknown at clk cycle" build/own/reset_x_bad.log
	@echo "own-reset-x-bad: the check failed on tests/cases/own_reset_x as it must"

# Prove at each level that scan_in reaches nothing in the functional mode
# The top's multicycle from scan_in rests on this proof.
own-scan-proof:
	for level in rf_bank operand_collector lancers_oc; do \
	  timeout 1800 taskset -c $(OWN_CPUS) bash formal/scan_ports/proof.sh $$level || exit 1; \
	done

own-scan-proof-bad:
	mkdir -p build/own/scan_proof_bad
	BAD_SOURCE=build/rf_bank/final.odb BAD_ODB=build/own/scan_proof_bad/rf_bank.odb taskset -c $(OWN_CPUS) \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/scan_proof_bad_rf_bank.tcl
	PROOF_ODB=build/own/scan_proof_bad/rf_bank.odb PROOF_OUT=build/own/scan_proof_bad/rf_bank taskset -c $(OWN_CPUS) \
	  bash formal/scan_ports/proof.sh rf_bank > build/own/scan_proof_bad.log 2>&1; test $$? -ne 0
	grep -m 1 "scan-proof: rf_bank FAIL" build/own/scan_proof_bad.log
	@echo "own-scan-proof-bad: the proof failed on the damaged bank, as it must"

# Scan shift through every chain of each level's netlist
# The top is simulated with the partitions' netlists in place, so its chains through them are checked whole.
# The top needs the partitions' chain tables, so it runs after both of them.
own-scan-shift: own-scan-shift-lancers_oc

own-scan-shift-rf_bank own-scan-shift-operand_collector:
	taskset -c $(OWN_CPUS) bash scripts/own/scan_shift.sh $(patsubst own-scan-shift-%,%,$@)

own-scan-shift-lancers_oc: own-scan-shift-rf_bank own-scan-shift-operand_collector
	taskset -c $(OWN_CPUS) bash scripts/own/scan_shift.sh lancers_oc

own-scan-shift-bad:
	mkdir -p build/own/scan_shift_bad
	BAD_SOURCE=build/rf_bank/placed.odb BAD_ODB=build/own/scan_shift_bad/rf_bank.odb taskset -c $(OWN_CPUS) \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/own_scan_shift_bad_rf_bank.tcl
	OWN_ODB=build/own/scan_shift_bad/rf_bank.odb OWN_OUT=build/own/scan_shift_bad/rf_bank taskset -c $(OWN_CPUS) \
	  bash scripts/own/scan_shift.sh rf_bank > build/own/scan_shift_bad.log 2>&1; test $$? -ne 0
	grep -m 3 "scan-shift: FAIL chain 3 " build/own/scan_shift_bad.log
	test $$(grep -c "scan-shift: FAIL chain" build/own/scan_shift_bad.log) -eq 1
	@echo "own-scan-shift-bad: the check failed on chain 3 of the damaged bank alone, as it must"

# SLVT share of the cells at each level
own-slvt:
	@mkdir -p build/own/slvt
	@status=0; \
	for level in rf_bank operand_collector lancers_oc; do \
	  export OWN_LEVEL=$$level; { $(call own_openroad,scripts/own/slvt.tcl,build/own/slvt/$$level.log); } || status=1; \
	done; \
	test $$status -eq 0

own-slvt-bad:
	mkdir -p build/own/slvt_bad
	BAD_SOURCE=build/operand_collector/placed.odb BAD_ODB=build/own/slvt_bad/operand_collector.odb taskset -c $(OWN_CPUS) \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/own_slvt_bad_operand_collector.tcl
	! (export OWN_LEVEL=operand_collector OWN_ODB=build/own/slvt_bad/operand_collector.odb; \
	  $(call own_openroad,scripts/own/slvt.tcl,build/own/slvt_bad/operand_collector.log))
	grep -m 1 "own-slvt: FAIL operand_collector: SLVT is" build/own/slvt_bad/operand_collector.log
	@echo "own-slvt-bad: the check failed on the collector swapped to SLVT, as it must"

# Utilization of each partition's final database, measured by the floorplan check
own-utilization:
	taskset -c $(OWN_CPUS) bash scripts/own/utilization.sh

own-utilization-bad:
	mkdir -p build/own/utilization_bad
	BAD_SOURCE=build/rf_bank/placed.odb BAD_ODB=build/own/utilization_bad/rf_bank.odb taskset -c $(OWN_CPUS) \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/own_utilization_bad_rf_bank.tcl
	OWN_OUT=build/own/utilization_bad OWN_STAGE=placed OWN_ODB_LEVEL=rf_bank=build/own/utilization_bad/rf_bank.odb \
	  taskset -c $(OWN_CPUS) bash scripts/own/utilization.sh > build/own/utilization_bad.log 2>&1; test $$? -ne 0
	grep -m 1 "own-utilization: FAIL rf_bank .* target 53.0%" build/own/utilization_bad.log
	@echo "own-utilization-bad: the check failed on the crowded bank, as it must"

# Channel widths between the top's partitions
own-channels:
	@mkdir -p build/own/channels
	@$(call own_openroad,scripts/own/channels.tcl,build/own/channels/lancers_oc.log)

own-channels-bad:
	mkdir -p build/own/channels_bad
	BAD_SOURCE=build/lancers_oc/placed.odb BAD_ODB=build/own/channels_bad/lancers_oc.odb taskset -c $(OWN_CPUS) \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/own_channels_bad_lancers_oc.tcl
	! (export OWN_ODB=build/own/channels_bad/lancers_oc.odb; \
	  $(call own_openroad,scripts/own/channels.tcl,build/own/channels_bad/lancers_oc.log))
	grep -m 1 "own-channels: FAIL horizontal channel u_bank2 to u_collector" build/own/channels_bad/lancers_oc.log
	@echo "own-channels-bad: the check failed on the moved collector, as it must"

# Monitor keep-out on the top's database and the drop at its supply pins in the sign-off voltage reports
# Hold the collector's scan outputs to the top's scan_out ports
# The collector's functional constraints give the paths to its scan_out pins the tester's strobe, which rests on
# this check.
own-scan-out:
	@mkdir -p build/own/scan_out
	@export OWN_ODB=build/lancers_oc/final.odb; $(call own_openroad,scripts/own/scan_out.tcl,build/own/scan_out/lancers_oc.log)

own-scan-out-bad:
	mkdir -p build/own/scan_out_bad
	BAD_SOURCE=build/lancers_oc/final.odb BAD_ODB=build/own/scan_out_bad/lancers_oc.odb taskset -c $(OWN_CPUS) \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/scan_out_bad_lancers_oc.tcl
	! (export OWN_ODB=build/own/scan_out_bad/lancers_oc.odb; \
	  $(call own_openroad,scripts/own/scan_out.tcl,build/own/scan_out_bad/lancers_oc.log))
	grep -q "own-scan-out: FAIL 1 receivers" build/own/scan_out_bad/lancers_oc.log

own-monitor:
	@mkdir -p build/own/monitor
	@$(call own_openroad,scripts/own/monitor.tcl,build/own/monitor/lancers_oc.log)

own-monitor-bad:
	mkdir -p build/own/monitor_bad
	BAD_SOURCE=build/lancers_oc/placed.odb BAD_ODB=build/own/monitor_bad/lancers_oc.odb taskset -c $(OWN_CPUS) \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/own_monitor_bad_lancers_oc.tcl
	! (export OWN_ODB=build/own/monitor_bad/lancers_oc.odb OWN_IR_DIR=tests/cases/own_monitor_ir; \
	  $(call own_openroad,scripts/own/monitor.tcl,build/own/monitor_bad/lancers_oc.log))
	grep -q "own-monitor: FAIL 1 cells in the monitor" build/own/monitor_bad/lancers_oc.log
	grep -q "own-monitor: FAIL 1 routed signal nets, 1 with wires" build/own/monitor_bad/lancers_oc.log
	grep -q "own-monitor: FAIL VDD: drop 2.900%" build/own/monitor_bad/lancers_oc.log
	@echo "own-monitor-bad: the check found the cell, the wire and the drop, as it must"

# Flat timing of the top with its partitions' netlists, every mode at the slow and fast corners
own-flat-timing:
	taskset -c $(OWN_CPUS) bash scripts/own/flat_timing.sh

# The same on the placed databases, with estimated wires and ideal clocks, to try the script before routing
own-flat-timing-placed:
	OWN_FLAT_STAGE=placed taskset -c $(OWN_CPUS) bash scripts/own/flat_timing.sh

own-flat-timing-bad:
	mkdir -p build/own/flat_timing_bad
	BAD_SOURCE=build/operand_collector/placed.odb BAD_ODB=build/own/flat_timing_bad/operand_collector.odb \
	  taskset -c $(OWN_CPUS) openroad -no_init -no_splash -exit -threads 1 tests/cases/own_flat_timing_bad_operand_collector.tcl
	OWN_OUT=build/own/flat_timing_bad OWN_FLAT_STAGE=placed \
	  OWN_ODB_LEVEL=operand_collector=build/own/flat_timing_bad/operand_collector.odb \
	  taskset -c $(OWN_CPUS) bash scripts/own/flat_timing.sh > build/own/flat_timing_bad.log 2>&1; test $$? -ne 0
	grep -m 1 "func slow: setup across u_bank0 -" build/own/flat_timing_bad.log
	grep -q "func slow: FAIL negative setup slack" build/own/flat_timing_bad.log
	@echo "own-flat-timing-bad: the check failed on the slow read command into bank 0, as it must"
