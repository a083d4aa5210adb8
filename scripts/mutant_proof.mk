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

mutant-proof: mutant-proof-lane mutant-proof-writes mutant-proof-reorder
	$(call mutate_merge,mutant_26,2,1)
	$(call compare,mutant_26/rtl_golden,$(MERGE_FILES),$(MUTANT_26_FILES),0,equivalent)
	$(call compare,mutant_26/mutant_golden,$(MUTANT_26_FILES),$(MERGE_FILES),0,equivalent)

# BAD INPUT
# Bit 4 of the same sum stuck at 0 keeps buffer_ok high with 16 or more entries in use, which must
# be found both ways. Stuck at 1 is not used. The merge then never admits, so m_desc is left without
# a driver, and the proof refuses that mutant as a candidate instead of refuting it.
MUTANT_BAD_FILES := $(MUTANT_PROJECT)/rtl/fs_pkg.sv $(MUTANT_BUILD)/bit_4_stuck_at_0/ts_merge.sv

mutant-proof-bad: mutant-proof-lane-bad mutant-proof-writes-bad mutant-proof-reorder-bad
	$(call mutate_merge,bit_4_stuck_at_0,4,0)
	$(call compare,bit_4_stuck_at_0/rtl_golden,$(MERGE_FILES),$(MUTANT_BAD_FILES),1,not equivalent)
	$(call compare,bit_4_stuck_at_0/mutant_golden,$(MUTANT_BAD_FILES),$(MERGE_FILES),1,not equivalent)

# MUTANT 95 OF SEED 4 ON THE PATCHED COPY
# The merge loads m_lane in every cycle instead of at an admission. The key table takes m_lane only
# with m_valid or an install search, and only a data hit passes it on, so the merge is compared
# behind tests/cases/merge_lane_view.sv, which shows m_lane only while m_valid is high. m_lane then
# has another next state in each design, so the registers are matched freely (RESET) and the outputs
# are compared after a reset.
LANE_VIEW := $(MUTANT_PROJECT)/tests/cases/merge_lane_view.sv
LANE_RTL_FILES := $(MERGE_FILES) $(LANE_VIEW)
LANE_MUTANT_FILES := $(MUTANT_PROJECT)/rtl/fs_pkg.sv $(MUTANT_BUILD)/lane_every_cycle/ts_merge.sv $(LANE_VIEW)

.PHONY: mutant-proof-lane mutant-proof-lane-bad

define mutate_lane
	rm -rf $(MUTANT_BUILD)/lane_every_cycle
	mkdir -p $(MUTANT_BUILD)/lane_every_cycle
	python3 $(MUTANT_PROJECT)/tests/cases/replace_text.py $(MUTANT_PROJECT)/rtl/ts_merge.sv \
	  $(MUTANT_BUILD)/lane_every_cycle/ts_merge.sv --old '      m_desc <= m_next;\n      m_lane <= !pick_a;\n    end\n' \
	  --new '      m_desc <= m_next;\n    end\n    begin\n      m_lane <= !pick_a;\n    end\n'
endef

# Proves golden $(3) against candidate $(4) of top $(2) in $(1) from a reset, and passes only on exit
# status $(5) with the summary line $(6).
define compare_after_reset
	RESET=rst_n bash $(MUTANT_COMPARE) $(2) clk $(MUTANT_BUILD)/$(1) $(3) -- $(4) > $(MUTANT_BUILD)/$(1).log 2>&1; \
	  status=$$?; cat $(MUTANT_BUILD)/$(1).log; \
	  test $$status -eq $(5) && grep -q '^rtl equivalence: $(6)' $(MUTANT_BUILD)/$(1).log
endef

mutant-proof-lane:
	$(mutate_lane)
	$(call compare_after_reset,lane_every_cycle/rtl_golden,merge_lane_view,$(LANE_RTL_FILES),$(LANE_MUTANT_FILES),0,equivalent after a reset)
	$(call compare_after_reset,lane_every_cycle/mutant_golden,merge_lane_view,$(LANE_MUTANT_FILES),$(LANE_RTL_FILES),0,equivalent after a reset)

# The same mutant with m_lane seen in every cycle must differ both ways, which shows that the view
# and not the free matching of registers makes the proof. A merge that loads the other lane at an
# admission must differ behind the view.
LANE_WRONG_FILES := $(MUTANT_PROJECT)/rtl/fs_pkg.sv $(MUTANT_BUILD)/lane_inverted/ts_merge.sv $(LANE_VIEW)

mutant-proof-lane-bad:
	$(mutate_lane)
	rm -rf $(MUTANT_BUILD)/lane_inverted
	mkdir -p $(MUTANT_BUILD)/lane_inverted
	python3 $(MUTANT_PROJECT)/tests/cases/replace_text.py $(MUTANT_PROJECT)/rtl/ts_merge.sv \
	  $(MUTANT_BUILD)/lane_inverted/ts_merge.sv --old '      m_lane <= !pick_a;\n' --new '      m_lane <= pick_a;\n'
	$(call compare_after_reset,lane_inverted/rtl_golden,merge_lane_view,$(LANE_RTL_FILES),$(LANE_WRONG_FILES),1,not equivalent)
	$(call compare_after_reset,lane_every_cycle/bare_rtl_golden,ts_merge,$(MERGE_FILES),$(filter-out $(LANE_VIEW),$(LANE_MUTANT_FILES)),1,not equivalent)
	$(call compare_after_reset,lane_every_cycle/bare_mutant_golden,ts_merge,$(filter-out $(LANE_VIEW),$(LANE_MUTANT_FILES)),$(MERGE_FILES),1,not equivalent)

# KEY TABLE WRITES
# Open-tool proof (sby, smtbmc with yices) of what the key table writes into its way macros: no write
# makes state 11, the blocking walk after a reset writes all four ways of every bucket while nothing
# else runs, lookups and walk reads happen outside it, and no lookup at K1 compares a word in state 11.
# The macros are words chosen freely in every cycle (tests/cases/key_table_way.sv), except that a read
# returns the state field that a model of the four ways holds. The key table's eight concurrent
# assertions are left out of the copy, because the Yosys front end cannot read them. The one that the
# proof needs, no lookup read while a REQ writes, stands there as an assumption.
WRITES_BUILD := $(MUTANT_BUILD)/key_table_writes
WRITES_TOP := $(MUTANT_PROJECT)/tests/cases/key_table_writes.sv
WRITES_WAY := $(MUTANT_PROJECT)/tests/cases/key_table_way.sv

.PHONY: mutant-proof-writes mutant-proof-writes-bad

# Copies rtl/key_table.sv without its concurrent assertions into $(1)/key_table.sv.
define key_table_copy
	rm -rf $(1)
	mkdir -p $(1)
	test $$(grep -c '^  assert property' $(MUTANT_PROJECT)/rtl/key_table.sv) -eq 8
	grep -v '^  assert property' $(MUTANT_PROJECT)/rtl/key_table.sv > $(1)/key_table.sv
endef

# Runs the proof on the copy in $(1) and keeps the log in $(1)/proof.log.
define writes_proof
	printf '%s\n' '[options]' 'mode prove' 'depth 3' '' '[engines]' 'smtbmc yices' '' '[script]' \
	  'read_slang fs_pkg.sv flow_hash.sv key_table.sv key_table_way.sv key_table_writes.sv --top key_table_writes' \
	  'prep -top key_table_writes' '' '[files]' $(MUTANT_PROJECT)/rtl/fs_pkg.sv $(MUTANT_PROJECT)/rtl/flow_hash.sv \
	  $(1)/key_table.sv $(WRITES_WAY) $(WRITES_TOP) > $(1)/writes.sby
	cd $(1) && timeout 600 sby -f writes.sby > proof.log 2>&1; grep -E 'summary|DONE' $(1)/proof.log
endef

mutant-proof-writes:
	$(call key_table_copy,$(WRITES_BUILD)/rtl)
	$(call writes_proof,$(WRITES_BUILD)/rtl)
	grep -q 'successful proof by k-induction' $(WRITES_BUILD)/rtl/proof.log
	grep -q 'DONE (PASS, rc=0)' $(WRITES_BUILD)/rtl/proof.log

# A copy whose REQ writes its pending entry in state 11 must fail at the check of the writes, and one
# whose blocking walk ends after bucket 254 at the check of the walk's steps, each with a trace from the
# proof's start.
WRITES_LINE = $(shell grep -n '$(1)' $(WRITES_TOP) | cut -d: -f1)

mutant-proof-writes-bad:
	$(call key_table_copy,$(WRITES_BUILD)/state_11)
	python3 $(MUTANT_PROJECT)/tests/cases/replace_text.py $(WRITES_BUILD)/state_11/key_table.sv $(WRITES_BUILD)/state_11/key_table.sv \
	  --old '    req_entry.state = STATE_PENDING;\n' --new '    req_entry.state = STATE_UNUSED;\n'
	$(call writes_proof,$(WRITES_BUILD)/state_11)
	grep -q 'DONE (FAIL, rc=2)' $(WRITES_BUILD)/state_11/proof.log
	grep -q 'counterexample trace \[basecase\]' $(WRITES_BUILD)/state_11/proof.log
	grep -q 'failed assertion .* at key_table_writes.sv:$(call WRITES_LINE,wdata\[w\].state != STATE_UNUSED)\.' $(WRITES_BUILD)/state_11/proof.log
	$(call key_table_copy,$(WRITES_BUILD)/walk_short)
	python3 $(MUTANT_PROJECT)/tests/cases/replace_text.py $(WRITES_BUILD)/walk_short/key_table.sv $(WRITES_BUILD)/walk_short/key_table.sv \
	  --old "      walk_bucket <= walk_bucket + 8'd1;\n      if (walk_bucket == 8'hFF) begin\n        reset_walk <= 1'b0;" \
	  --new "      walk_bucket <= walk_bucket + 8'd1;\n      if (walk_bucket == 8'hFE) begin\n        reset_walk <= 1'b0;"
	$(call writes_proof,$(WRITES_BUILD)/walk_short)
	grep -q 'DONE (FAIL, rc=2)' $(WRITES_BUILD)/walk_short/proof.log
	grep -q 'counterexample trace \[basecase\]' $(WRITES_BUILD)/walk_short/proof.log
	grep -q 'failed assertion .* at key_table_writes.sv:$(call WRITES_LINE,was_bucket == 8.hFF)\.' $(WRITES_BUILD)/walk_short/proof.log

# SEED 3, MUTANT 16 ON THE PATCHED COPY
# The we pin of a reorder SRAM stuck at 1 also writes the FIFO's word at every read. The proof follows
# one entry at a free address through the reorder buffer from its reset, as the macro keeps it and as
# that mutant keeps it, and shows that every read finds the entry written since its last read and
# gets the same word from both. The watch is included into a copy of the buffer, whose RTL assertions
# are left out because the front end does not read them.
REORDER_PROOF := $(MUTANT_BUILD)/reorder_reads
REORDER_FORMAL := $(MUTANT_PROJECT)/tests/formal

.PHONY: mutant-proof-reorder mutant-proof-reorder-bad

define prepare_reorder
	rm -rf $(REORDER_PROOF)
	mkdir -p $(REORDER_PROOF)/src
	cp $(REORDER_FORMAL)/reorder_reads.sby $(REORDER_FORMAL)/reorder_watch.svh $(REORDER_FORMAL)/sram_stub.sv \
	  $(REORDER_FORMAL)/reorder_proof.sv $(MUTANT_PROJECT)/rtl/sram_256x64.sv $(MUTANT_PROJECT)/rtl/sram_256x128.sv \
	  $(REORDER_PROOF)/src
	sed '/assert property/d' $(MUTANT_PROJECT)/rtl/reorder_buffer.sv > $(REORDER_PROOF)/src/stripped.sv
	python3 $(MUTANT_PROJECT)/tests/cases/replace_text.py $(REORDER_PROOF)/src/stripped.sv \
	  $(REORDER_PROOF)/src/reorder_buffer.sv --old '\nendmodule\n' --new '\n`include "reorder_watch.svh"\n\nendmodule\n'
	python3 $(MUTANT_PROJECT)/tests/cases/replace_text.py $(REORDER_PROOF)/src/reorder_buffer.sv \
	  $(REORDER_PROOF)/src/reorder_buffer_read_twice.sv \
	  --old 'assign available = (stored != 9'"'"'d0) && !((stored == 9'"'"'d1) && read_pending);' \
	  --new 'assign available = (stored != 9'"'"'d0);'
endef

# Runs task $(1) and passes only when it ends with status $(2).
define reorder_task
	cd $(REORDER_PROOF)/src && sby -f reorder_reads.sby -d ../$(1) $(1) > ../$(1).log 2>&1; \
	  tail -4 $(REORDER_PROOF)/$(1).log; \
	  test "$$(head -1 $(REORDER_PROOF)/$(1)/status | cut -d' ' -f1)" = $(2)
endef

mutant-proof-reorder:
	$(prepare_reorder)
	$(call reorder_task,proof,PASS)
	$(call reorder_task,reached,PASS)

# A mutant whose macro returns the word being written at a read must be refuted, and so must a
# buffer that starts a read past the last entry written. Both are searched from the reset, 12 cycles
# deep, so a failure is a trace of the design and not a failed induction step.
mutant-proof-reorder-bad:
	$(prepare_reorder)
	$(call reorder_task,write_first,FAIL)
	$(call reorder_task,read_twice,FAIL)

# SEED 5, MUTANT 12 ON THE PATCHED COPY
# The CLK pin of lane B's FIFO entry 2 gate sees the inverted lane clock. The proof (sby, abc pdr,
# multiclock) takes lane B's reset synchronizer, capture and FIFO and the core's reset synchronizer
# from the RTL, with the kit's gate function of tests/gate/clock_gate_cells.v (latch open while CLK
# is low, GCLK = CLK and latch). Beside entry 2 it keeps that entry as the mutant writes it, and the
# word the read side would load from it, and checks that every word delivered with rd_valid is the
# mutant's word. Entries feed nothing but rd_data, so the FIFO's other outputs are the same logic
# in both. These rules of the interface are assumed and nothing else:
# - scan_en is 0 (functional mode);
# - at power-on both resets are low together for 40 ns, taken as at least 24 lane and 42 core edges;
# - every later reset stays low for at least four rising edges of its own clock, and is asserted and
#   released at any time;
# - a lane period (1.6 ns) holds at most two core edges (941 ps) and a core period at most one lane
#   edge, with phase and duty cycle free.
# The lane pins and rd_pop are free. The FIFO is 2 bits wide (bit 8 and bit 96 of the descriptor,
# one from each beat) instead of 184, because no data bit steers the control and every bit is
# stored the same way. The RTL assertions are left out of the copy, as for the reorder proof.
GATE_PROOF := $(MUTANT_BUILD)/gate_entry

.PHONY: mutant-proof-gate mutant-proof-gate-bad

define prepare_gate
	rm -rf $(GATE_PROOF)
	mkdir -p $(GATE_PROOF)/src
	cp $(REORDER_FORMAL)/gate_entry.sby $(REORDER_FORMAL)/gate_watch.svh $(REORDER_FORMAL)/gate_proof.sv \
	  $(REORDER_FORMAL)/clock_reset_rules.sv $(MUTANT_PROJECT)/tests/gate/clock_gate_cells.v \
	  $(MUTANT_PROJECT)/rtl/clock_gate.sv $(MUTANT_PROJECT)/rtl/reset_sync.sv $(MUTANT_PROJECT)/rtl/sync_bit.sv \
	  $(MUTANT_PROJECT)/rtl/tap_capture.sv $(GATE_PROOF)/src
	sed '/assert property/d' $(MUTANT_PROJECT)/rtl/async_fifo.sv > $(GATE_PROOF)/src/stripped.sv
	python3 $(MUTANT_PROJECT)/tests/cases/replace_text.py $(GATE_PROOF)/src/stripped.sv \
	  $(GATE_PROOF)/src/async_fifo.sv --old '\nendmodule\n' --new '\n`include "gate_watch.svh"\n\nendmodule\n'
endef

# Runs task $(1) for at most 600 s and passes only when it ends with status $(2). A time-out
# leaves no PASS or FAIL and fails.
define gate_task
	cd $(GATE_PROOF)/src && timeout 600 sby -f gate_entry.sby -d ../$(1) $(1) > ../$(1).log 2>&1; \
	  grep -E 'summary|DONE' $(GATE_PROOF)/$(1).log; \
	  test "$$(head -1 $(GATE_PROOF)/$(1)/status | cut -d' ' -f1)" = $(2)
endef

mutant-proof-gate:
	$(prepare_gate)
	$(call gate_task,proof,PASS)
	grep -q 'engine_0 (abc pdr) returned PASS' $(GATE_PROOF)/proof.log

# A mutant gate that opens for slot 3's write, and one that never closes and so loads entry 2 at
# every falling lane edge, must each fail the same check with a trace from the power-on reset.
mutant-proof-gate-bad:
	$(prepare_gate)
	$(call gate_task,other_slot,FAIL)
	grep -q 'failed assertion .* at gate_watch.svh' $(GATE_PROOF)/other_slot.log
	$(call gate_task,never_closed,FAIL)
	grep -q 'failed assertion .* at gate_watch.svh' $(GATE_PROOF)/never_closed.log

# SEED 3, MUTANTS 93 AND 97 ON THE PATCHED COPY
# Mutant 93 loads answer_data in every cycle but the start of a response, and mutant 97 lowers req one
# ring cycle after the start of an answer instead of at it. The proof composes the ring node with the
# core's side of the handshake (control_regs) and both reset synchronizers, once as
# the RTL and once with the mutated node, and compares ring_out_valid, ring_out_data while it is valid
# and every other output of control_regs, with both clocks free (multiclock). Inputs are free but for these
# documented rules: both resets are low together for four ring cycles at power-on, every reset input
# stays low for four cycles of its own clock, and at least one core rising edge falls between two ring
# rising edges (the clocks are 1.0625 GHz and 100 MHz). Every flop of both copies powers up at 0, which
# lets signal correspondence pair the two copies before pdr runs. That is a restriction of the proof and
# not a rule of the interface, and a proof from free power-up states did not finish. The assertions of
# control_regs are left out, because the front end does not read them. Synchronizers are zero-delay
# flops, so a metastable first stage is not modelled.
RING_PROOF := $(MUTANT_BUILD)/ring_handshake
RING_RTL := fs_pkg sync_bit reset_sync ring_node

.PHONY: mutant-proof-ring mutant-proof-ring-bad

# Writes a copy of ring_node named ring_node_mutant into $(1) with text $(2) replaced by $(3).
define ring_mutant
	python3 $(MUTANT_PROJECT)/tests/cases/replace_text.py $(MUTANT_PROJECT)/rtl/ring_node.sv $(RING_PROOF)/src/$(1).tmp \
	  --old '$(2)' --new '$(3)'
	sed 's/^module ring_node (/module ring_node_mutant (/' $(RING_PROOF)/src/$(1).tmp > $(RING_PROOF)/src/$(1)
	rm $(RING_PROOF)/src/$(1).tmp
endef

RING_ANSWER := if (start && !start_busy) begin\n      answer_data
RING_REQ_FALL := ack_sync && (!handed || (start && !start_busy))

define prepare_ring
	rm -rf $(RING_PROOF)
	mkdir -p $(RING_PROOF)/src
	cp $(REORDER_FORMAL)/ring_handshake.sby $(REORDER_FORMAL)/ring_pair.sv \
	  $(addprefix $(MUTANT_PROJECT)/rtl/,$(addsuffix .sv,$(RING_RTL))) $(RING_PROOF)/src
	test $$(grep -c '^  assert property' $(MUTANT_PROJECT)/rtl/control_regs.sv) -eq 3
	grep -v '^  assert property' $(MUTANT_PROJECT)/rtl/control_regs.sv > $(RING_PROOF)/src/control_regs.sv
	$(call ring_mutant,ring_node_93.sv,$(RING_ANSWER),if (!start && !start_busy) begin\n      answer_data)
	$(call ring_mutant,ring_node_97.sv,$(RING_REQ_FALL),ack_sync && (!handed || (start && !1'"'"'b1)))
	$(call ring_mutant,ring_node_93_bad.sv,$(RING_ANSWER),if (start && start_busy) begin\n      answer_data)
	$(call ring_mutant,ring_node_97_bad.sv,$(RING_REQ_FALL),ack_sync && (!handed || (start && start_busy)))
endef

# Builds the model of task $(1) in sby, where a one-step check must pass, and runs signal correspondence
# and pdr on its AIG under a limit of 560 s. Passes only when pdr ends with the line $(2).
define ring_task
	cd $(RING_PROOF)/src && sby -f ring_handshake.sby -d ../$(1) $(1) > ../$(1).log 2>&1; \
	  tail -n 1 $(RING_PROOF)/$(1).log; grep -q 'DONE (PASS, rc=0)' $(RING_PROOF)/$(1).log
	cd $(RING_PROOF)/$(1) && timeout 600 yosys-abc -c 'read_aiger model/design_aiger.aig; fold; strash; scorr; \
	  pdr -T 560; write_cex -a trace.aiw' > pdr.log 2>&1; tail -n 3 pdr.log; grep -q '$(2)' pdr.log
endef

mutant-proof-ring:
	$(prepare_ring)
	$(call ring_task,proof_93,^Property proved)
	$(call ring_task,proof_97,^Property proved)
	cd $(RING_PROOF)/src && timeout 600 sby -f ring_handshake.sby -d ../reached reached > ../reached.log 2>&1; \
	  tail -n 4 $(RING_PROOF)/reached.log; grep -q 'DONE (PASS, rc=0)' $(RING_PROOF)/reached.log

# Inverting start_busy in the same two places must be refuted by the same proof: loading answer_data
# only at the start of a busy answer sends stale data, and lowering req at the start of a busy answer
# loses the acknowledge of the access handed over, so its answer never leaves.
mutant-proof-ring-bad:
	$(prepare_ring)
	$(call ring_task,bad_93,^Output [0-9]* of miter .* was asserted in frame)
	$(call ring_task,bad_97,^Output [0-9]* of miter .* was asserted in frame)
