# Gate-level checks of a layout netlist, included by the project's Makefile. Every check reads the
# netlist in place and writes under build/gate_checks.

GATE_SCRIPTS := $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))
GATE_PROJECT := $(patsubst %/,%,$(dir $(GATE_SCRIPTS)))
GATE_BUILD := $(GATE_PROJECT)/build/gate_checks
NETLIST_FINAL ?= build/flow/final/flow_stitcher.v
GATE_THREADS ?= 3
SCAN_SIMULATOR ?= simulator
# The record sequence bit is a fifth control output of the four-state check. 0 leaves it out, for a
# netlist of a release before 1.3.
FOUR_STATE_SEQUENCE ?= 1
export GATE_THREADS SCAN_SIMULATOR FOUR_STATE_SEQUENCE

.PHONY: check-scan-shift check-scan-shift-bad check-four-state check-four-state-bad check-four-state-sequence-bad gate-netlist \
  check-scan-shift-tied-spare check-scan-shift-clocked-spare-bad check-scan-shift-tied-flop-bad

# Runs check $(1) on the bad netlist $(2), made by mutation $(3), and passes only if the check fails
# and its log matches the pattern $(4).
define expect_failure
	mkdir -p $(GATE_BUILD)/bad
	python3 $(GATE_PROJECT)/tests/cases/mutate_netlist.py $(3) $(NETLIST_FINAL) $(GATE_BUILD)/bad/$(2).v
	bash $(GATE_SCRIPTS)/$(1).sh $(GATE_BUILD)/bad/$(2).v $(GATE_BUILD)/bad/$(2) > $(GATE_BUILD)/bad/$(2).log 2>&1; \
	  status=$$?; grep -E 'FAIL|^trace( chain +[0-9]+)?: ' $(GATE_BUILD)/bad/$(2).log; \
	  test $$status -ne 0 && grep -q -E $(4) $(GATE_BUILD)/bad/$(2).log
endef

# SCAN SHIFT
check-scan-shift:
	bash $(GATE_SCRIPTS)/scan_shift.sh $(NETLIST_FINAL) $(GATE_BUILD)/scan_shift

# Two chain members on different clocks trade scan inputs, one scan input is tied low, and one
# flop in the middle of chain 3 loses its scan enable. The first two stop the trace, the third
# only the shift simulation.
check-scan-shift-bad:
	$(call expect_failure,scan_shift,scan_swapped,swap-chains,'chain  0: chain ends at scan_out\[8\]')
	$(call expect_failure,scan_shift,scan_broken,break-link,'chain  5: chain stops after')
	$(call expect_failure,scan_shift,scan_enable_tied,scan-enable,'^chain  3 .* FAIL')

# Spare flops. One whose every input a tie cell holds, clock included, is left out and the chains
# shift. One clocked from a core_clk leaf must be on a chain whatever its name, and one with a tied
# clock stitched into chain 5 cannot shift; both stop the trace. A comma splits the arguments of
# call, so the patterns match it with a dot.
# From release 1.2 the netlist holds spare flops of its own, so the tied-spare case counts the flops
# left out of the netlist as given and expects one more.
check-scan-shift-tied-spare:
	mkdir -p $(GATE_BUILD)/spare
	python3 $(GATE_SCRIPTS)/scan_trace.py $(NETLIST_FINAL) --json $(GATE_BUILD)/spare/given.json > $(GATE_BUILD)/spare/given.log 2>&1 \
	  || (tail -5 $(GATE_BUILD)/spare/given.log; exit 1)
	python3 $(GATE_PROJECT)/tests/cases/mutate_netlist.py tied-spare $(NETLIST_FINAL) $(GATE_BUILD)/spare/tied_spare.v
	bash $(GATE_SCRIPTS)/scan_shift.sh $(GATE_BUILD)/spare/tied_spare.v $(GATE_BUILD)/spare/tied_spare > $(GATE_BUILD)/spare/tied_spare.log 2>&1; \
	  status=$$?; grep -E 'FAIL|PASS|left out' $(GATE_BUILD)/spare/tied_spare.log; \
	  tied=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["tied_clock"] + 1)' $(GATE_BUILD)/spare/given.json) && \
	  test $$status -eq 0 && grep -q "^trace: $$tied scan flops with a tied clock left out, such as spare_[0-9][0-9]_flop[01]$$" $(GATE_BUILD)/spare/tied_spare.log && \
	  grep -q "^scan shift PASS: 13 of 13 chains pass, .* $$tied with a tied clock left out" $(GATE_BUILD)/spare/tied_spare.log

check-scan-shift-clocked-spare-bad:
	$(call expect_failure,scan_shift,clocked_spare,clocked-spare,'^trace: 1 scan flops on no chain. such as spare_99_flop0$$')

check-scan-shift-tied-flop-bad:
	$(call expect_failure,scan_shift,tied_flop,tied-flop,'^trace chain  5: spare_99_flop0 cannot shift. its clock is tied by spare_99_tie1$$')

# FOUR-STATE RESET
check-four-state:
	bash $(GATE_SCRIPTS)/four_state.sh $(NETLIST_FINAL) $(GATE_BUILD)/four_state

# The flop behind rec_valid holds its own value instead of taking its reset.
check-four-state-bad:
	$(call expect_failure,four_state,reset_removed,hold-output --port rec_valid,'^rec_valid .* FAIL')

# The flop behind rec_data[48] holds its own value, or its input logic never sees the core reset, so
# the clear is cut off. Either leaves the sequence bit unknown through reset.
check-four-state-sequence-bad: FOUR_STATE_SEQUENCE = 1
check-four-state-sequence-bad:
	$(call expect_failure,four_state,sequence_held,hold-output --port 'rec_data[48]','^rec_data\[48\] .* FAIL .not 0 at the end of reset')
	$(call expect_failure,four_state,sequence_not_cleared,cut-clear --port 'rec_data[48]','^rec_data\[48\] .* FAIL .not 0 at the end of reset')

# NETLIST FROM THE FINAL DEF
# make layout copies the routed netlist beside the final DEF. Where only the DEF is at hand, this
# writes the netlist from it, for NETLIST_FINAL=$(GATE_NETLIST).
GATE_DEF ?= build/flow/final/flow_stitcher.def
GATE_NETLIST := $(GATE_BUILD)/final_def/flow_stitcher.v

gate-netlist:
	test -s $(GATE_DEF)
	mkdir -p $(dir $(GATE_NETLIST))
	NETLIST_DEF=$(GATE_DEF) NETLIST_OUT=$(GATE_NETLIST) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -threads $(GATE_THREADS) -exit $(GATE_SCRIPTS)/write_netlist.tcl > $(dir $(GATE_NETLIST))write_netlist.log 2>&1 \
	  || (tail -5 $(dir $(GATE_NETLIST))write_netlist.log; exit 1)
	test -s $(GATE_NETLIST)
