# Lancers-OC build

SHELL := /bin/bash
LEVELS := rf_bank operand_collector lancers_oc
SIGNOFF_OUT := build/signoff_runs

export TMPDIR := /tmp

.PHONY: all test early ci model signoff views clean help

all: signoff

help:
	@echo "make test       bench, design and lock checks at every level (the CI test)"
	@echo "make early      signoff --early at every level on the placed database or netlist"
	@echo "make ci         what .ci/run runs"
	@echo "make model      protocol models (Murphi)"
	@echo "make signoff    every level to GDS, then sign-off and the project's own scripts"
	@echo "make handoff    every level to GDS and sign-off, then the hand-off views in build/handoff, each read by its tool"
	@echo "                (HANDOFF_SOURCE=DIR collects them from another build folder and builds nothing)"
	@echo "make handoff-bad  the hand-off check on a damaged collector timing view, which it must reject"

# Run the function checks at each level
test: $(addprefix test-,$(LEVELS))

test-%:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$*.toml --only $(TEST_CHECKS) --out $(SIGNOFF_OUT)/$*-test

TEST_CHECKS ?= lock,design,bench

model:
	bash model/protocol/run.sh

# Build every level to GDS, run sign-off at each, then the project's own checks
# The top reads the partitions' final views, which the abstract rules write; it is built by a second make, which
# finds them as it starts, and TOP_VIEWS=final makes it stop rather than take any other views.
signoff:
	$(MAKE) signoff-rf_bank signoff-operand_collector abstract-rf_bank abstract-operand_collector
	$(MAKE) signoff-lancers_oc TOP_VIEWS=final
	$(MAKE) own-checks

clean:
	rm -rf build/*

-include mk/*.mk
