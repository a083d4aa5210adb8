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
include scripts/mutant_tests.mk
include scripts/write_buffer_proof.mk
include scripts/fill_probe.mk
include eco/eco2.mk
include eco/eco3.mk
include scripts/spares.mk
include scripts/changed_windows.mk
include scripts/latency_probe.mk
include tools/eco.mk

.PHONY: ci lock bench mutants coverage fifo-unit early clean signoff signoff-run gate-placed

# CONTINUOUS INTEGRATION
# Every step runs even after a failure; the summary line counts them.
CI_STEPS := bench mutants mutant-proof mutant-proof-bad coverage fifo-unit place early layout-ci gate-placed \
  equivalence-placed eco-bench eco2-lock eco3-bench changed-windows-case changed-windows-bad latency-probe \
  latency-probe-bad stall-fifo-depth stall-fifo-depth-bad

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
# From a clean checkout: release 1.0's layout to GDS, functional ECO 1 on its database, ECO 2's spare
# groups on ECO 1's database, and metal-only ECO 3 on ECO 2's database. Then ECO 3's own sign-off
# run, the project's own checks of the ECO 3 database, its equivalence with ECO 3's patched RTL, and
# the hand-off views of release 1.3 from it. SIGNOFF_EARLIER=1 also runs the sign-off of release
# 1.0's, ECO 1's and ECO 2's configurations on their databases, which adds about an hour and a half.
# Every step runs even after a failure; the summary line counts them.
SIGNOFF_STEPS := layout eco-layout eco2-layout eco3-layout eco3-signoff-run eco3-check-final-layout \
  eco3-check-clock-trees eco3-check-scan-shift eco3-check-four-state eco3-check-spares eco3-spare-table-check \
  equivalence-eco3 eco3-views eco3-check-views eco3-lane-margins eco3-path-classes eco3-picture
SIGNOFF_EARLIER ?=
ifeq ($(SIGNOFF_EARLIER),1)
SIGNOFF_STEPS += signoff-run eco-signoff-run eco2-signoff-run
endif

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
	$(MAKE) --no-print-directory check-scan-shift check-scan-shift-bad check-four-state check-four-state-bad NETLIST_FINAL=$(PLACED_NETLIST)

clean:
	rm -rf build/*
