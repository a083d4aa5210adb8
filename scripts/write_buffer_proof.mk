# Proof that write-buffer entries 14 and 15 are never written, included by the project's Makefile. It
# reads the RTL and writes under build/mutant_proof/write_buffer.

WB_PROOF_SCRIPTS := $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))
WB_PROOF_PROJECT := $(patsubst %/,%,$(dir $(WB_PROOF_SCRIPTS)))
WB_PROOF_BUILD := $(WB_PROOF_PROJECT)/build/mutant_proof/write_buffer
WB_PROOF_RTL := fs_pkg sram_256x128 flow_hash ts_merge key_table conn_update

.PHONY: mutant-proof-write-buffer mutant-proof-write-buffer-bad

# Copies the RTL and the proof files into $(1)
define write_buffer_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp $(addprefix $(WB_PROOF_PROJECT)/rtl/,$(addsuffix .sv,$(WB_PROOF_RTL))) $(WB_PROOF_SCRIPTS)/formal/* $(1)
endef

# Runs task $(2) in $(1) and passes only on the status $(3) in its summary
define write_buffer_task
	cd $(1) && sby -f write_buffer.sby $(2) > $(2).log 2>&1; tail -n 12 $(1)/$(2).log; \
	  grep -q 'DONE ($(3),' $(1)/$(2).log
endef

# Three parts, each taking the others' results as given: the bookkeeping of the buffer on the
# connection update alone, the key table's outputs on the merge, key table and connection update, and
# the bound on the merge and connection update. A cover run shows that the second part's assumptions
# leave hits and inits to check. The bookkeeping is one task for each property and one that names
# the oldest entries, and its own cover run shows drains and inits under its assumptions.
mutant-proof-write-buffer:
	$(call write_buffer_sources,$(WB_PROOF_BUILD)/rtl)
	$(call write_buffer_task,$(WB_PROOF_BUILD)/rtl,table,PASS)
	$(call write_buffer_task,$(WB_PROOF_BUILD)/rtl,table_cover,PASS)
	$(call write_buffer_task,$(WB_PROOF_BUILD)/rtl,bound,PASS)
	$(call write_buffer_task,$(WB_PROOF_BUILD)/rtl,books_count,PASS)
	$(call write_buffer_task,$(WB_PROOF_BUILD)/rtl,books_ids,PASS)
	$(call write_buffer_task,$(WB_PROOF_BUILD)/rtl,books_order,PASS)
	$(call write_buffer_task,$(WB_PROOF_BUILD)/rtl,books_transitive,PASS)
	$(call write_buffer_task,$(WB_PROOF_BUILD)/rtl,books_oldest,PASS)
	$(call write_buffer_task,$(WB_PROOF_BUILD)/rtl,books_cover,PASS)

# BAD INPUT
# A connection update that takes the highest free entry instead of the lowest writes entry 15 with its
# first record, which the bound must refute at the assertion that no entry above 13 is written. A
# drain that leaves the count as it was must be refuted by the count's task in the step after the
# drain, from reset.
mutant-proof-write-buffer-bad:
	$(call write_buffer_sources,$(WB_PROOF_BUILD)/highest)
	python3 $(WB_PROOF_PROJECT)/tests/cases/replace_text.py $(WB_PROOF_PROJECT)/rtl/conn_update.sv \
	  $(WB_PROOF_BUILD)/highest/conn_update_highest.sv \
	  --old '    for (int i = DEPTH - 1; i >= 0; i--) begin\n      if (!wb_valid[i]) begin' \
	  --new '    for (int i = 0; i < DEPTH; i++) begin\n      if (!wb_valid[i]) begin'
	$(call write_buffer_task,$(WB_PROOF_BUILD)/highest,bad,FAIL)
	grep -q 'failed assertion .* at merge_update_check.v:46\.' $(WB_PROOF_BUILD)/highest/bad.log
	$(call write_buffer_sources,$(WB_PROOF_BUILD)/drain_kept)
	python3 $(WB_PROOF_PROJECT)/tests/cases/replace_text.py $(WB_PROOF_PROJECT)/rtl/conn_update.sv \
	  $(WB_PROOF_BUILD)/drain_kept/conn_update_drain_kept.sv \
	  --old '  assign drain_removes = drain_any && !(|(drain & buffer_write));' \
	  --new '  assign drain_removes = 1'"'"'b0;'
	$(call write_buffer_task,$(WB_PROOF_BUILD)/drain_kept,books_bad,FAIL)
	grep -q 'failed assertion .* at update_check.v:46\.' $(WB_PROOF_BUILD)/drain_kept/books_bad.log
