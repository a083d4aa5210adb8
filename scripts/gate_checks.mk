# Gate-level checks of a layout netlist, included by the project's Makefile. Every check reads the
# netlist in place and writes under build/gate_checks.

GATE_SCRIPTS := $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))
GATE_PROJECT := $(patsubst %/,%,$(dir $(GATE_SCRIPTS)))
GATE_BUILD := $(GATE_PROJECT)/build/gate_checks
NETLIST_FINAL ?= build/flow/final/flow_stitcher.v
GATE_THREADS ?= 3
SCAN_SIMULATOR ?= simulator
export GATE_THREADS SCAN_SIMULATOR

.PHONY: check-scan-shift check-scan-shift-bad check-four-state check-four-state-bad gate-netlist

# Runs check $(1) on the bad netlist $(2), made by mutation $(3), and passes only if the check fails
# and its log matches the pattern $(4).
define expect_failure
	mkdir -p $(GATE_BUILD)/bad
	python3 $(GATE_PROJECT)/tests/cases/mutate_netlist.py $(3) $(NETLIST_FINAL) $(GATE_BUILD)/bad/$(2).v
	bash $(GATE_SCRIPTS)/$(1).sh $(GATE_BUILD)/bad/$(2).v $(GATE_BUILD)/bad/$(2) > $(GATE_BUILD)/bad/$(2).log 2>&1; \
	  status=$$?; grep -E 'FAIL' $(GATE_BUILD)/bad/$(2).log; \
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

# FOUR-STATE RESET
check-four-state:
	bash $(GATE_SCRIPTS)/four_state.sh $(NETLIST_FINAL) $(GATE_BUILD)/four_state

# The flop behind rec_valid holds its own value instead of taking its reset.
check-four-state-bad:
	$(call expect_failure,four_state,reset_removed,hold-output --port rec_valid,'^rec_valid .* FAIL')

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
