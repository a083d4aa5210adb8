SHELL := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF_CONFIG := signoff/flow_stitcher.toml
SIGNOFF_JOBS ?= 8

include tools/tools.mk
include flow/flow.mk
-include model/model.mk

.PHONY: ci lock bench mutants coverage fifo-unit early clean

# CONTINUOUS INTEGRATION
# Every step runs even after a failure; the summary line counts them.
CI_STEPS := bench mutants fifo-unit place early layout-ci equivalence-placed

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

# LAYOUT THROUGH GLOBAL PLACEMENT
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/early

clean:
	rm -rf build/*
