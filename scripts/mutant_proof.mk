# Equivalence proofs of surviving mutants, included by the project's Makefile. The mutated copies and
# every file of the proofs are written under build/mutant_proof.

MUTANT_SCRIPTS := $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))
MUTANT_PROJECT := $(patsubst %/,%,$(dir $(MUTANT_SCRIPTS)))
MUTANT_BUILD := $(MUTANT_PROJECT)/build/mutant_proof
MUTANT_COMPARE := $(MUTANT_PROJECT)/tools/rtl_equivalence.sh
MERGE_FILES := $(MUTANT_PROJECT)/rtl/fs_pkg.sv $(MUTANT_PROJECT)/rtl/ts_merge.sv

.PHONY: mutant-proof mutant-proof-bad

# Writes ts_merge into $(1) with bit $(2) of the sum in buffer_ok's comparison stuck at $(3).
define mutate_merge
	rm -rf $(MUTANT_BUILD)/$(1)
	mkdir -p $(MUTANT_BUILD)/$(1)
	python3 $(MUTANT_PROJECT)/tests/cases/mutate_rtl.py $(MUTANT_PROJECT)/rtl/ts_merge.sv $(MUTANT_BUILD)/$(1)/ts_merge.sv \
	  --line 124 --expression "{1'b0, in_flight} + wb_count" --width 5 --bit $(2) --value $(3)
endef

# Proves golden $(2) against candidate $(3) in $(1), and passes only on exit status $(4) with the
# summary line $(5).
define compare
	bash $(MUTANT_COMPARE) ts_merge clk $(MUTANT_BUILD)/$(1) $(2) -- $(3) > $(MUTANT_BUILD)/$(1).log 2>&1; \
	  status=$$?; cat $(MUTANT_BUILD)/$(1).log; \
	  test $$status -eq $(4) && grep -q '^rtl equivalence: $(5),' $(MUTANT_BUILD)/$(1).log
endef

# MUTANT 26
# Bit 2 of the sum stuck at 1. Each design is the golden once, because the candidate is lowered to
# gates before the proof.
MUTANT_26_FILES := $(MUTANT_PROJECT)/rtl/fs_pkg.sv $(MUTANT_BUILD)/mutant_26/ts_merge.sv

mutant-proof:
	$(call mutate_merge,mutant_26,2,1)
	$(call compare,mutant_26/rtl_golden,$(MERGE_FILES),$(MUTANT_26_FILES),0,equivalent)
	$(call compare,mutant_26/mutant_golden,$(MUTANT_26_FILES),$(MERGE_FILES),0,equivalent)

# BAD INPUT
# Bit 4 of the same sum stuck at 0 keeps buffer_ok high with 16 or more entries in use, which must
# be found both ways. Stuck at 1 is not used. The merge then never admits, so m_desc is left without
# a driver, and the proof refuses that mutant as a candidate instead of refuting it.
MUTANT_BAD_FILES := $(MUTANT_PROJECT)/rtl/fs_pkg.sv $(MUTANT_BUILD)/bit_4_stuck_at_0/ts_merge.sv

mutant-proof-bad:
	$(call mutate_merge,bit_4_stuck_at_0,4,0)
	$(call compare,bit_4_stuck_at_0/rtl_golden,$(MERGE_FILES),$(MUTANT_BAD_FILES),1,not equivalent)
	$(call compare,bit_4_stuck_at_0/mutant_golden,$(MUTANT_BAD_FILES),$(MERGE_FILES),1,not equivalent)
