# Checks and pictures of the placed and routed design with the open tools, included by the project's
# Makefile. The placed DEF comes from the layout flow (make place), the final DEF from make layout.

FLOW_MK_DIR := $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))
FLOW_PROJECT := $(patsubst %/,%,$(dir $(FLOW_MK_DIR)))
FLOW_HOME ?= /opt/orfs/flow
PLACED_DEF ?= $(FLOW_PROJECT)/build/flow/orfs/results/asap7/flow_stitcher/base/3_3_place_gp.def
FINAL_DEF ?= $(FLOW_PROJECT)/build/flow/final/flow_stitcher.def
THREADS ?= 8
FLOW_TESTS ?= $(FLOW_PROJECT)/build/flow/tests
OPENROAD_CHECK = FLOW_HOME=$(FLOW_HOME) openroad -no_splash -threads $(THREADS) -exit

.PHONY: layout-ci check-views check-views-bad check-constraints check-constraints-bad check-floorplan check-floorplan-bad placement-picture readme-picture \
  check-clock-trees check-clock-trees-bad layout-picture check-final-layout check-vt-bad check-outline-bad check-chains-bad

# CI
# Layout to global placement, then both checks on it and both checks on their bad cases. The clock
# tree check needs a routed layout, so CI runs it on its bad case alone.
layout-ci: check-constraints check-floorplan check-constraints-bad check-floorplan-bad check-outline-bad check-vt-bad \
  check-chains-bad check-clock-trees-bad

# CONSTRAINTS
# Both sign-off modes on the placed design: every pattern names something, every endpoint is timed.
check-constraints: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) CHECK_SDC=$(FLOW_PROJECT)/constraints/func.sdc $(OPENROAD_CHECK) $(FLOW_MK_DIR)/check_constraints.tcl
	CHECK_DEF=$(PLACED_DEF) CHECK_SDC=$(FLOW_PROJECT)/constraints/shift.sdc $(OPENROAD_CHECK) $(FLOW_MK_DIR)/check_constraints.tcl

# A constraint that names a missing register must stop the check.
check-constraints-bad: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) CHECK_SDC=$(FLOW_PROJECT)/tests/cases/constraints_missing_name.sdc \
	  $(OPENROAD_CHECK) $(FLOW_MK_DIR)/check_constraints.tcl > $(dir $(PLACED_DEF))constraints_bad.log 2>&1; \
	  status=$$?; cat $(dir $(PLACED_DEF))constraints_bad.log | grep -E 'FAIL|names nothing'; \
	  test $$status -ne 0 && grep -q 'u_missing_sync/stage1\* names nothing' $(dir $(PLACED_DEF))constraints_bad.log

# FLOORPLAN AND SCAN
check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) $(OPENROAD_CHECK) $(FLOW_PROJECT)/scripts/check_floorplan.tcl

# The bad case holds one macro turned R180 and two macros 6.8 um apart across a pin edge.
check-floorplan-bad:
	mkdir -p $(FLOW_PROJECT)/build/flow/tests
	CHECK_DEF=$(FLOW_PROJECT)/tests/cases/floorplan_bad.def CHECK_ITEMS="outline macros" \
	  $(OPENROAD_CHECK) $(FLOW_PROJECT)/scripts/check_floorplan.tcl > $(FLOW_PROJECT)/build/flow/tests/floorplan_bad.log 2>&1; \
	  status=$$?; grep -E 'FAIL|failures' $(FLOW_PROJECT)/build/flow/tests/floorplan_bad.log; \
	  test $$status -ne 0 && \
	  grep -q 'u_way2/u_macro stands in R180' $(FLOW_PROJECT)/build/flow/tests/floorplan_bad.log && \
	  grep -q 'u_bank0/u_macro and u_conn_update/u_bank1/u_macro stand 6.79 um apart, under 10.0 um' $(FLOW_PROJECT)/build/flow/tests/floorplan_bad.log

# A die of 200.88 x 160.92 um with no macros: neither 3:2 nor the outline of the settings, and far
# from 52% at synthesis.
check-outline-bad:
	mkdir -p $(FLOW_TESTS)
	CHECK_DEF=$(FLOW_PROJECT)/tests/cases/outline_bad.def CHECK_ITEMS="outline utilization" \
	  $(OPENROAD_CHECK) $(FLOW_PROJECT)/scripts/check_floorplan.tcl > $(FLOW_TESTS)/outline_bad.log 2>&1; \
	  status=$$?; grep -E 'FAIL' $(FLOW_TESTS)/outline_bad.log; \
	  test $$status -ne 0 && grep -q 'FAIL: outline: die is 200.88 by 160.92 um, a ratio of 1.2483, not 3:2' $(FLOW_TESTS)/outline_bad.log && \
	  grep -q 'FAIL: outline: die .* differs from DIE_AREA' $(FLOW_TESTS)/outline_bad.log && \
	  grep -q 'FAIL: utilization: the outline gives .* from the synthesized netlist, not 52%' $(FLOW_TESTS)/outline_bad.log

# The first flop of chain 0 moved to the head of chain 1 on the placed design.
check-chains-bad: $(PLACED_DEF)
	mkdir -p $(FLOW_TESTS)
	CHECK_DEF=$(PLACED_DEF) $(OPENROAD_CHECK) $(FLOW_PROJECT)/tests/cases/chains_unbalanced.tcl \
	  > $(FLOW_TESTS)/chains_bad.log 2>&1; \
	  status=$$?; grep -E '^chains_unbalanced|FAIL' $(FLOW_TESTS)/chains_bad.log; \
	  test $$status -ne 0 && grep -q 'FAIL: chains: the core_clk chains hold 1282 to 1284 flops, not within one flop' $(FLOW_TESTS)/chains_bad.log

# The SLVT share on a few cells, two of three SLVT, fill aside.
check-vt-bad:
	mkdir -p $(FLOW_TESTS)
	CHECK_DEF=$(FLOW_PROJECT)/tests/cases/slvt_bad.def CHECK_ITEMS="vt" \
	  $(OPENROAD_CHECK) $(FLOW_PROJECT)/scripts/check_floorplan.tcl > $(FLOW_TESTS)/vt_bad.log 2>&1; \
	  status=$$?; grep -E '^vt|FAIL' $(FLOW_TESTS)/vt_bad.log; \
	  test $$status -ne 0 && grep -q 'FAIL: vt: SLVT share 66.7% is over 32%' $(FLOW_TESTS)/vt_bad.log

# The same checks on the routed layout, fill aside, never starting the layout themselves.
check-final-layout:
	test -s $(FINAL_DEF)
	CHECK_DEF=$(FINAL_DEF) $(OPENROAD_CHECK) $(FLOW_PROJECT)/scripts/check_floorplan.tcl \
	  > $(dir $(FINAL_DEF))final_layout.log 2>&1; status=$$?; grep -E '^(utilization|vt|FAIL|PENDING|check_)' $(dir $(FINAL_DEF))final_layout.log; \
	  test $$status -eq 0

# PICTURE
placement-picture: $(PLACED_DEF)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_PROJECT)/build/flow/placement.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_CHECK) $(FLOW_MK_DIR)/picture.tcl

# CLOCK TREES
# These read the final DEF of an earlier make layout and never start the layout themselves.
# Lane insertion and spread at the capture flops, core insertion and skew over every register and
# SRAM clock pin, at SS on the final DEF.
check-clock-trees:
	test -s $(FINAL_DEF)
	CHECK_DEF=$(FINAL_DEF) $(OPENROAD_CHECK) $(FLOW_PROJECT)/scripts/check_clock_trees.tcl \
	  > $(dir $(FINAL_DEF))clock_trees.log 2>&1; status=$$?; grep -E '^(tap|core|FAIL|check_)' $(dir $(FINAL_DEF))clock_trees.log; \
	  test $$status -eq 0

# The bad case clocks one tapb capture flop and one core flop through chains of delay cells.
check-clock-trees-bad:
	mkdir -p $(FLOW_TESTS)
	CHECK_DEF=$(FLOW_PROJECT)/tests/cases/clock_trees_bad.def CHECK_SDC=$(FLOW_PROJECT)/tests/cases/clock_trees_bad.sdc \
	  $(OPENROAD_CHECK) $(FLOW_PROJECT)/scripts/check_clock_trees.tcl > $(FLOW_TESTS)/clock_trees_bad.log 2>&1; \
	  status=$$?; grep -E 'FAIL|failures' $(FLOW_TESTS)/clock_trees_bad.log; \
	  test $$status -ne 0 && \
	  grep -q 'FAIL: tapb capture insertion delay' $(FLOW_TESTS)/clock_trees_bad.log && \
	  grep -q 'FAIL: tapb capture spread' $(FLOW_TESTS)/clock_trees_bad.log && \
	  grep -q 'FAIL: core_clk insertion delay' $(FLOW_TESTS)/clock_trees_bad.log && \
	  grep -q 'FAIL: core_clk skew' $(FLOW_TESTS)/clock_trees_bad.log && \
	  ! grep -q 'FAIL: tapa' $(FLOW_TESTS)/clock_trees_bad.log

# PICTURE OF THE ROUTED LAYOUT
layout-picture:
	test -s $(FINAL_DEF)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(dir $(FINAL_DEF))layout.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_CHECK) $(FLOW_MK_DIR)/picture.tcl

# The small picture in the README, of the routed layout at 0.45 um a pixel.
readme-picture:
	test -s $(FINAL_DEF)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(FLOW_PROJECT)/doc/images/layout.png PICTURE_RESOLUTION=0.45 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_CHECK) $(FLOW_MK_DIR)/picture.tcl

# HAND-OFF VIEWS
# The views of an earlier make views against the final DEF: size, pins and their layers, every model's
# ports, and the corners in order.
VIEWS_DIR ?= $(FLOW_PROJECT)/build/flow/views
VIEWS_BAD := $(FLOW_PROJECT)/build/views_work/bad

check-views:
	test -s $(FINAL_DEF) && test -d $(VIEWS_DIR)
	CHECK_VIEWS=$(VIEWS_DIR) CHECK_DEF=$(FINAL_DEF) $(OPENROAD_CHECK) $(FLOW_PROJECT)/scripts/check_views.tcl

# Three damaged copies: the LEF with rec_valid renamed, rec_ready turned into an output in the LEF and
# the typical model, and the slow and fast models swapped.
check-views-bad:
	test -s $(FINAL_DEF) && test -d $(VIEWS_DIR)
	rm -rf $(VIEWS_BAD)
	for case in pin direction corners; do mkdir -p $(VIEWS_BAD)/$$case && ln -s $(VIEWS_DIR)/* $(VIEWS_BAD)/$$case/; done
	rm $(VIEWS_BAD)/pin/flow_stitcher.lef $(VIEWS_BAD)/direction/flow_stitcher.lef $(VIEWS_BAD)/direction/flow_stitcher_typical.lib
	sed -e 's/^  PIN rec_valid$$/  PIN rec_valid_renamed/' -e 's/^  END rec_valid$$/  END rec_valid_renamed/' \
	  $(VIEWS_DIR)/flow_stitcher.lef > $(VIEWS_BAD)/pin/flow_stitcher.lef
	sed -e '/^  PIN rec_ready$$/{n;s/DIRECTION INPUT/DIRECTION OUTPUT/}' \
	  $(VIEWS_DIR)/flow_stitcher.lef > $(VIEWS_BAD)/direction/flow_stitcher.lef
	sed -e '/pin("rec_ready")/{n;s/direction : input/direction : output/}' \
	  $(VIEWS_DIR)/flow_stitcher_typical.lib > $(VIEWS_BAD)/direction/flow_stitcher_typical.lib
	ln -sf $(VIEWS_DIR)/flow_stitcher_fast.lib $(VIEWS_BAD)/corners/flow_stitcher_slow.lib
	ln -sf $(VIEWS_DIR)/flow_stitcher_slow.lib $(VIEWS_BAD)/corners/flow_stitcher_fast.lib
	$(call check_views_bad,pin,2,'LEF lacks pins of the layout (1): rec_valid$$' \
	  'LEF has pins that the layout lacks (1): rec_valid_renamed$$')
	$(call check_views_bad,direction,2,"LEF pins with another direction than the layout's: rec_ready$$" \
	  "typical model ports with another direction than the layout's: rec_ready$$")
	$(call check_views_bad,corners,1,'rec_valid clock-to-output at slow (.* ps) is not above fast (.* ps)')

# Runs the check on one damaged copy: $(1) case, $(2) number of failures, $(3) the expected ones.
define check_views_bad
	CHECK_VIEWS=$(VIEWS_BAD)/$(1) CHECK_DEF=$(FINAL_DEF) $(OPENROAD_CHECK) $(FLOW_PROJECT)/scripts/check_views.tcl \
	  > $(VIEWS_BAD)/$(1).log 2>&1; status=$$?; grep -E 'FAIL|failures' $(VIEWS_BAD)/$(1).log; \
	  test $$status -ne 0 && test $$(grep -c FAIL $(VIEWS_BAD)/$(1).log) -eq $(2) && \
	  for message in $(3); do grep -q "FAIL: $$message" $(VIEWS_BAD)/$(1).log || exit 1; done
endef
