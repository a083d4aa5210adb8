# Bad cases of the bench and its two long counter runs, included by the project's Makefile. Each
# target copies rtl/, tb/ and design.json under build/bench_cases, builds the bench in Verilator with
# the options of the sign-off bench, and runs one test. A bad case changes one thing in its copy and
# passes only when the run ends in BENCH FAIL with the first ERROR line written for that change.

BENCH_CASES_PROJECT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))))
BENCH_CASES_BUILD := $(BENCH_CASES_PROJECT)/build/bench_cases
BENCH_CASES := $(BENCH_CASES_PROJECT)/tests/cases
BENCH_BAD_CASE := bash $(BENCH_CASES_PROJECT)/scripts/bench_bad_case.sh
BENCH_CASE_JOBS ?= 4
export BENCH_CASE_JOBS

BENCH_BAD_CASES := bench-carry-bad bench-retry-carry-bad bench-oldest-bad bench-walk-bad bench-clear-bad \
  bench-valid-toggle-bad bench-ready-toggle-bad bench-reset-take-bad bench-no-toggle-bad bench-no-clear-bad \
  bench-id-bad bench-assertion-bad

.PHONY: bench-carry bench-retry-carry bench-bad-cases $(BENCH_BAD_CASES)

# Copies the sources into $(1)/src.
define bench_case_copy
	rm -rf $(1)
	mkdir -p $(1)/src
	cd $(BENCH_CASES_PROJECT) && cp -r rtl tb design.json $(1)/src
endef

# Copies the sources into $(1)/src and applies patch $(2), which must fit without offset or fuzz.
define bench_case_patch
	$(call bench_case_copy,$(1))
	patch -p1 --no-backup-if-mismatch -d $(1)/src < $(2) > $(1)/patch.log 2>&1 || { cat $(1)/patch.log; exit 1; }
	! grep -iE 'fuzz|offset' $(1)/patch.log
endef

# Copies the sources into $(1)/src, comments out the sequence bit's assertion if $(2) is 1, and
# replaces text $(4) of rtl/$(3) with $(5).
SEQUENCE_ASSERTION := 'assert property (@(posedge clk) (rec_sequence'

define bench_case_replace
	$(call bench_case_copy,$(1))
	$(if $(filter 1,$(2)),python3 $(BENCH_CASES)/replace_text.py $(1)/src/rtl/record_out.sv \
	  $(1)/src/rtl/record_out.sv --old $(SEQUENCE_ASSERTION) --new '// '$(SEQUENCE_ASSERTION))
	python3 $(BENCH_CASES)/replace_text.py $(1)/src/rtl/$(3) $(1)/src/rtl/$(3) --old $(4) --new $(5)
endef

# ALL BAD CASES
# Every case runs after a miss, with its log under build/bench_cases/logs, and the last line counts
# them.
bench-bad-cases:
	@mkdir -p $(BENCH_CASES_BUILD)/logs
	@missed=(); for case in $(BENCH_BAD_CASES); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$case > $(BENCH_CASES_BUILD)/logs/$$case.log 2>&1; then verdict=seen; \
	  else verdict=MISSED; missed+=($$case); fi; \
	  echo "$$case: $$verdict, $$(( $$(date +%s) - start )) s, log $(BENCH_CASES_BUILD)/logs/$$case.log"; \
	done; \
	total=$(words $(BENCH_BAD_CASES)); \
	echo "bench bad cases: $$(( total - $${#missed[@]} )) of $$total seen$${missed:+, missed: $${missed[*]}}"; \
	test $${#missed[@]} -eq 0

# COUNTER CARRY
# +test=carry takes GAPS and BEHIND past 65,535 with about 135,000 records, and +test=retry_carry takes
# CM_RETRY past it with about 66,000 retransmissions of one REQ (560,000 core cycles). The sign-off
# bench follows its backpressure run with the first carry (+carry) and has no room for the second.
bench-carry bench-retry-carry:
	$(call bench_case_copy,$(BENCH_CASES_BUILD)/$(subst -,_,$(patsubst bench-%,%,$@)))
	bash $(BENCH_CASES_PROJECT)/scripts/bench_carry.sh $(BENCH_CASES_BUILD)/$(subst -,_,$(patsubst bench-%,%,$@))/src \
	  $(BENCH_CASES_BUILD)/$(subst -,_,$(patsubst bench-%,%,$@))/run $(subst -,_,$(patsubst bench-%,%,$@))

# GAPS and BEHIND never carry into their upper halves, so the first read after the carry of GAPS
# fails.
bench-carry-bad:
	$(call bench_case_patch,$(BENCH_CASES_BUILD)/carry_bad,$(BENCH_CASES)/counters_no_carry.patch)
	$(BENCH_BAD_CASE) $(BENCH_CASES_BUILD)/carry_bad/src $(BENCH_CASES_BUILD)/carry_bad/run carry \
	  'register 1e after the carry of GAPS reads 0,'

# CM_RETRY never sets its carry flag, so the first read after its carry fails.
bench-retry-carry-bad:
	$(call bench_case_patch,$(BENCH_CASES_BUILD)/retry_carry_bad,$(BENCH_CASES)/retry_no_carry.patch)
	$(BENCH_BAD_CASE) $(BENCH_CASES_BUILD)/retry_carry_bad/src $(BENCH_CASES_BUILD)/retry_carry_bad/run retry_carry \
	  'register 19 after the carry of CM_RETRY reads 0,'

# KEY TABLE
# The age comparison of ways 2 (oldest) and 3 is left out of oldest, so tc_rep_each_way_pair fails,
# and walk_clean stuck at 0 fails tc_walk_idle_pass. Since the reorder-buffer bypass, the other lane's
# later descriptor reaches the pins before the case's own check, so the scoreboard's report of the
# missing record on the installed connection comes first.
# The texts hold unbalanced parentheses, which a call cannot take as arguments.
OLDEST_TEXT := '(v < w)))) begin'
OLDEST_MUTATED := '(v < w))) && !((w == 2) && (v == 3))) begin'

bench-oldest-bad:
	$(call bench_case_replace,$(BENCH_CASES_BUILD)/oldest,0,key_table.sv,$(OLDEST_TEXT),$(OLDEST_MUTATED))
	$(BENCH_BAD_CASE) $(BENCH_CASES_BUILD)/oldest/src $(BENCH_CASES_BUILD)/oldest/run cm \
	  'no record for lane . descriptor .* op=04 .*a later one came first'
	grep '^ERROR .*test cm: REP with its REQ in each pair of ways: no record for the installed connection' \
	  $(BENCH_CASES_BUILD)/oldest/run/run.log
	grep -E '^(ERROR .*)?CASE .* FAIL' $(BENCH_CASES_BUILD)/oldest/run/run.log | grep -q 'CASE tc_rep_each_way_pair FAIL'
	! grep -E '^(ERROR .*)?CASE .* FAIL' $(BENCH_CASES_BUILD)/oldest/run/run.log | grep -v 'CASE tc_rep_each_way_pair FAIL'

bench-walk-bad:
	$(call bench_case_replace,$(BENCH_CASES_BUILD)/walk,0,key_table.sv,"assign walk_clean = (walk_mask == 4'd0);",\
	  "assign walk_clean = 1'b0;")
	$(BENCH_BAD_CASE) $(BENCH_CASES_BUILD)/walk/src $(BENCH_CASES_BUILD)/walk/run flush \
	  'STATUS bit 0 still set 720 cycles after a flush'

# SEQUENCE BIT AND ID
# The sequence bit's assertion in the record output is commented out in every case but the last,
# because drawn mutants are simulated without assertions and it would stop the run before the
# bench's own check.

# The clear does not wait for rec_valid to fall, so a record waiting at a core reset loses its bit.
bench-clear-bad:
	$(call bench_case_replace,$(BENCH_CASES_BUILD)/clear,1,record_out.sv,'if (!rec_valid) begin',"if (1'b1) begin")
	$(BENCH_BAD_CASE) $(BENCH_CASES_BUILD)/clear/src $(BENCH_CASES_BUILD)/clear/run reset_core \
	  'rec_data\[48\] changed from 1 to 0 after an edge in core reset at which'
	grep '^ERROR .*CASE tc_reset_record_waiting edge 1 bit 1 FAIL' $(BENCH_CASES_BUILD)/clear/run/run.log

# The bit toggles on rec_valid alone, so it moves under backpressure.
bench-valid-toggle-bad:
	$(call bench_case_replace,$(BENCH_CASES_BUILD)/valid_toggle,1,record_out.sv,'end else if (rec_valid && rec_ready) begin',\
	  'end else if (rec_valid) begin')
	$(BENCH_BAD_CASE) $(BENCH_CASES_BUILD)/valid_toggle/src $(BENCH_CASES_BUILD)/valid_toggle/run workload \
	  'rec_data\[48\] changed from . to . after an edge at which its record waited with rec_ready 0'

# The bit toggles on rec_ready alone, so it moves while no record is offered.
bench-ready-toggle-bad:
	$(call bench_case_replace,$(BENCH_CASES_BUILD)/ready_toggle,1,record_out.sv,'end else if (rec_valid && rec_ready) begin',\
	  'end else if (rec_ready) begin')
	$(BENCH_BAD_CASE) $(BENCH_CASES_BUILD)/ready_toggle/src $(BENCH_CASES_BUILD)/ready_toggle/run basic \
	  'rec_data\[48\] changed from . to . after an edge with rec_valid 0 outside core reset'

# A take at an edge in core reset toggles the bit.
bench-reset-take-bad:
	$(call bench_case_replace,$(BENCH_CASES_BUILD)/reset_take,1,record_out.sv,'end else if (rec_valid && rec_ready) begin',\
	  'end\n    if (rec_valid && rec_ready) begin')
	$(BENCH_BAD_CASE) $(BENCH_CASES_BUILD)/reset_take/src $(BENCH_CASES_BUILD)/reset_take/run reset_core \
	  'rec_data\[48\] changed from . to . after an edge in core reset at which a record was taken'

# The bit never toggles, so the record comparison sees 0 in the second record.
bench-no-toggle-bad:
	$(call bench_case_replace,$(BENCH_CASES_BUILD)/no_toggle,1,record_out.sv,'rec_sequence <= !rec_sequence;',\
	  'rec_sequence <= rec_sequence;')
	$(BENCH_BAD_CASE) $(BENCH_CASES_BUILD)/no_toggle/src $(BENCH_CASES_BUILD)/no_toggle/run basic \
	  'record mismatch .*, bit 48 is 0 in record 2 after the core reset'

# The core reset never clears the bit. Since the reorder-buffer bypass, the bit is 1 at six core
# resets in a row and the bench stops at its error limit before any record after a reset is compared,
# so every error must be the check at the pins.
bench-no-clear-bad:
	$(call bench_case_replace,$(BENCH_CASES_BUILD)/no_clear,1,record_out.sv,"rec_sequence <= 1'b0;",\
	  'rec_sequence <= rec_sequence;')
	$(BENCH_BAD_CASE) $(BENCH_CASES_BUILD)/no_clear/src $(BENCH_CASES_BUILD)/no_clear/run reset_core \
	  'rec_data\[48\] is 1 in the first cycle out of core reset, expected 0'
	! grep '^ERROR ' $(BENCH_CASES_BUILD)/no_clear/run/run.log \
	  | grep -v 'rec_data\[48\] is 1 in the first cycle out of core reset, expected 0'

# ID left at release 1.2's value, read after reset, next to other reads and, in the second run, in
# the first cycle after a core reset.
BENCH_CASES_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(BENCH_CASES_PROJECT)/design.json"))["clocks"][0]["period_ns"])')

bench-id-bad:
	$(call bench_case_replace,$(BENCH_CASES_BUILD)/id,0,fs_pkg.sv,"32'h4653_0003","32'h4653_0002")
	$(BENCH_BAD_CASE) $(BENCH_CASES_BUILD)/id/src $(BENCH_CASES_BUILD)/id/run basic \
	  'register 00 after reset reads 46530002, expected 46530003'
	grep '^ERROR .*register 00 read next to other reads reads 46530002, expected 46530003' \
	  $(BENCH_CASES_BUILD)/id/run/run.log
	$(BENCH_CASES_BUILD)/id/run/obj/bench +verilator+seed+1 +test=reset_core +period_ns=$(BENCH_CASES_PERIOD) \
	  > $(BENCH_CASES_BUILD)/id/run/reset_core.log 2>&1 || true
	grep -x 'BENCH FAIL' $(BENCH_CASES_BUILD)/id/run/reset_core.log
	grep '^ERROR .*register 00 read in the first cycle after a core reset reads 46530002, expected 46530003' \
	  $(BENCH_CASES_BUILD)/id/run/reset_core.log

# The clear that does not wait for rec_valid, with the assertion left in. The assertion stops the run
# with no verdict, which the bad-case script reports as not seen, so its result is inverted and the
# assertion's message is required instead.
bench-assertion-bad:
	$(call bench_case_replace,$(BENCH_CASES_BUILD)/assertion,0,record_out.sv,'if (!rec_valid) begin',"if (1'b1) begin")
	! $(BENCH_BAD_CASE) $(BENCH_CASES_BUILD)/assertion/src $(BENCH_CASES_BUILD)/assertion/run reset_core 'no pattern'
	! grep -qx 'BENCH PASS' $(BENCH_CASES_BUILD)/assertion/run/run.log
	grep 'Assertion failed in .*u_record_out' $(BENCH_CASES_BUILD)/assertion/run/run.log
