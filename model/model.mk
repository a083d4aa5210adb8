# MODEL CHECKING
# Included from the top Makefile, run from the repository root.

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_NAMES := message pipeline
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --colour off

.PHONY: model model-probes

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	$(MODEL_DIR)/check_run.sh $(MODEL_BUILD)/message.verifier $(MODEL_BUILD)/message.log $(MODEL_TIME_LIMIT)
	$(MODEL_DIR)/check_run.sh $(MODEL_BUILD)/pipeline.verifier $(MODEL_BUILD)/pipeline.log $(MODEL_TIME_LIMIT)

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier): %.verifier: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Every probe changes one rule or constant and must fail with its listed message.
model-probes:
	$(MODEL_DIR)/run_probes.sh $(MODEL_DIR) $(MODEL_BUILD)/probes "$(RUMUR_FLAGS)" $(MODEL_TIME_LIMIT)
