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
include scripts/mutant_tests.mk
include scripts/write_buffer_proof.mk
include scripts/fill_probe.mk
include scripts/spares.mk
include scripts/latency_probe.mk
include scripts/bench_cases.mk
include scripts/lane_drops.mk

.PHONY: ci lock bench mutants coverage fifo-unit early clean signoff signoff-run gate-placed picture

# CONTINUOUS INTEGRATION
# Every step runs even after a failure; the summary line counts them.
CI_STEPS := bench mutants mutant-proof mutant-proof-bad coverage fifo-unit place early layout-ci gate-placed \
  equivalence-placed latency-probe latency-probe-bad stall-fifo-depth stall-fifo-depth-bad stop-drops stop-drops-bad \
  stop-drops-equal stop-drops-equal-bad stall-drops stall-drops-bad slow-lanes slow-lanes-bad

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
# From a clean checkout: the layout from RTL with its spare groups, its whole sign-off run, the
# project's own checks of the final database and its table of spare groups, equivalence of the final
# netlist with the RTL, the hand-off views and their check, the lane capture margins, the worst path
# of each class and the placement picture. Then the bench's two long counter runs and its bad cases,
# which build the bench once per copy and take too long for CI. Every step runs even after a failure;
# the summary line counts them.
SIGNOFF_STEPS := layout signoff-run check-final-layout check-clock-trees check-scan-shift check-four-state \
  check-spares spare-table-check equivalence-final views check-views lane-margins path-classes picture \
  bench-carry bench-retry-carry bench-bad-cases

signoff:
	STEP_LOGS=build/signoff-steps bash scripts/ci.sh $(SIGNOFF_STEPS)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv for the configurations that run, and the lane
# margin and path class reports in runs/, which CI cannot do.
SIGNOFF_FLAGS ?=

signoff-run: $(FINAL_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full

# LAYOUT THROUGH GLOBAL PLACEMENT
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/early

# The scan shift and four-state checks on the placed netlist, whose chains are already stitched.
gate-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory check-scan-shift check-scan-shift-bad check-four-state check-four-state-bad \
	  check-four-state-sequence-bad NETLIST_FINAL=$(PLACED_NETLIST)

# The placement view of the final DEF, as the README shows it, written under build/flow.
picture:
	$(MAKE) --no-print-directory readme-picture README_PICTURE=$(FLOW_BUILD)/placement.png

clean:
	rm -rf build/*
