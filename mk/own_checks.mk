# The project's own checks beside sign-off

OWN_CPUS ?= 8-10
OWN_THREADS ?= 3
OWN_CHECKS := reset-x

.PHONY: own-checks own-checks-bad $(addprefix own-,$(OWN_CHECKS)) $(addsuffix -bad,$(addprefix own-,$(OWN_CHECKS)))

# Run every check, then fail if any failed
own-checks:
	@passed=0; failed=0; missed=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory own-$$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed$${missed:+ (}$${missed# }$${missed:+)}"; \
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
