SHELL := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF_CONFIG := signoff/flow_stitcher.toml
SIGNOFF_JOBS ?= 8

include tools/tools.mk
include flow/flow.mk
include scripts/gate_checks.mk
-include model/model.mk
include scripts/lane_margins.mk
include scripts/mutant_proof.mk
include scripts/path_classes.mk
include eco/eco.mk
include tools/eco.mk

.PHONY: ci lock bench mutants coverage fifo-unit early clean signoff signoff-run gate-placed

# CONTINUOUS INTEGRATION
# Every step runs even after a failure; the summary line counts them.
CI_STEPS := bench mutants mutant-proof mutant-proof-bad coverage fifo-unit place early layout-ci gate-placed \
  equivalence-placed

ci:
	bash scripts/ci.sh $(CI_STEPS)

# FUNCTION
lock:
	signoff lock

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage

fifo-unit:
	bash tests/run_fifo_unit.sh

# SIGN-OFF
# From a clean checkout: the layout to GDS, the whole sign-off run and the project's own checks of the
# routed design, and the hand-off views. Every step runs even after a failure; the summary line counts
# them.
SIGNOFF_STEPS := layout signoff-run check-final-layout check-clock-trees check-scan-shift check-four-state views check-views \
  lane-margins path-classes layout-picture

signoff:
	STEP_LOGS=build/signoff-steps bash scripts/ci.sh $(SIGNOFF_STEPS)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which CI cannot do.
SIGNOFF_FLAGS ?=

signoff-run: $(FINAL_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full

# LAYOUT THROUGH GLOBAL PLACEMENT
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/early

# The scan shift and four-state checks on the placed netlist, whose chains are already stitched.
gate-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory check-scan-shift check-scan-shift-bad check-four-state check-four-state-bad NETLIST_FINAL=$(PLACED_NETLIST)

clean:
	rm -rf build/*
