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
  check-clock-trees check-clock-trees-bad layout-picture check-final-layout check-vt-bad check-outline-bad check-chains-bad check-scan-enable-bad \
  check-chains-tied-spare check-chains-clocked-spare-bad check-chains-tied-flop-bad

# CI
# Layout to global placement, then both checks on it and both checks on their bad cases. The clock
# tree check needs a routed layout, so CI runs it on its bad case alone.
layout-ci: check-constraints check-floorplan check-constraints-bad check-floorplan-bad check-outline-bad check-vt-bad \
  check-chains-bad check-scan-enable-bad check-clock-trees-bad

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
# The scan_en tree is built by the repair after global placement, so the routed layout's check judges it.
check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) CHECK_ITEMS="outline utilization macros pins bands chains layers vt" \
	  $(OPENROAD_CHECK) $(FLOW_PROJECT)/scripts/check_floorplan.tcl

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

# The placed design, whose scan_en net still drives every scan flop, since the tree is built later.
check-scan-enable-bad: $(PLACED_DEF)
	mkdir -p $(FLOW_TESTS)
	CHECK_DEF=$(PLACED_DEF) CHECK_ITEMS="scan_enable" $(OPENROAD_CHECK) $(FLOW_PROJECT)/scripts/check_floorplan.tcl \
	  > $(FLOW_TESTS)/scan_enable_bad.log 2>&1; \
	  status=$$?; grep -E 'FAIL' $(FLOW_TESTS)/scan_enable_bad.log; \
	  test $$status -ne 0 && grep -q 'FAIL: scan_enable: a net of the scan_en tree drives 13[0-9][0-9][0-9] pins, over 64' $(FLOW_TESTS)/scan_enable_bad.log

# The first flop of chain 0 moved to the head of chain 1 on the placed design.
check-chains-bad: $(PLACED_DEF)
	mkdir -p $(FLOW_TESTS)
	CHECK_DEF=$(PLACED_DEF) $(OPENROAD_CHECK) $(FLOW_PROJECT)/tests/cases/chains_unbalanced.tcl \
	  > $(FLOW_TESTS)/chains_bad.log 2>&1; \
	  status=$$?; grep -E '^chains_unbalanced|FAIL' $(FLOW_TESTS)/chains_bad.log; \
	  test $$status -ne 0 && grep -q 'FAIL: chains: the core_clk chains hold [0-9]* to [0-9]* flops, not within one flop' $(FLOW_TESTS)/chains_bad.log

# Spare flops on the routed layout. A flop whose clock a tie cell drives is left out of the chains, one
# on a core_clk leaf must still be on a chain whatever its name, and one with a tied clock on a chain
# fails.
CHAINS_SPARE = CHECK_DEF=$(FINAL_DEF) CHAINS_CASE=$(1) $(OPENROAD_CHECK) $(FLOW_PROJECT)/tests/cases/chains_spare.tcl \
  > $(FLOW_TESTS)/chains_$(1).log 2>&1; \
  status=$$?; grep -E '^chains_spare|^chains: .*left out|FAIL|^check_' $(FLOW_TESTS)/chains_$(1).log

check-chains-tied-spare:
	mkdir -p $(FLOW_TESTS)
	test -s $(FINAL_DEF)
	$(call CHAINS_SPARE,tied-spare); \
	  test $$status -eq 0 && grep -q '^chains: 1 scan flops with a tied clock left out, such as spare_99_flop0$$' $(FLOW_TESTS)/chains_tied-spare.log

check-chains-clocked-spare-bad:
	mkdir -p $(FLOW_TESTS)
	test -s $(FINAL_DEF)
	$(call CHAINS_SPARE,clocked-spare); \
	  test $$status -ne 0 && grep -q 'FAIL: chains: .* besides the 0 with a tied clock, 1 on no chain such as spare_99_flop0$$' $(FLOW_TESTS)/chains_clocked-spare.log

check-chains-tied-flop-bad:
	mkdir -p $(FLOW_TESTS)
	test -s $(FINAL_DEF)
	$(call CHAINS_SPARE,tied-flop); \
	  test $$status -ne 0 && grep -q 'FAIL: chains: chain [0-7] holds spare_99_flop0, which cannot shift, its clock is tied by spare_99_tie1$$' $(FLOW_TESTS)/chains_tied-flop.log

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
	  > $(dir $(FINAL_DEF))final_layout.log 2>&1; status=$$?; grep -E '^(utilization|vt|FAIL|PENDING|check_)|^chains: .*left out' $(dir $(FINAL_DEF))final_layout.log; \
	  test $$status -eq 0

# PICTURE
placement-picture: $(PLACED_DEF)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_PROJECT)/build/flow/placement.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_CHECK) $(FLOW_MK_DIR)/picture.tcl

# CLOCK TREES
# These read the final DEF of an earlier make layout and never start the layout themselves.
# Lane insertion and spread at the capture flops, core insertion and skew over every register and
# SRAM clock pin, and stage one against its window, at SS on the final DEF.
check-clock-trees:
	test -s $(FINAL_DEF)
	CHECK_DEF=$(FINAL_DEF) $(OPENROAD_CHECK) $(FLOW_PROJECT)/scripts/check_clock_trees.tcl \
	  > $(dir $(FINAL_DEF))clock_trees.log 2>&1; status=$$?; grep -E '^(tap|core|stage|FAIL|check_)' $(dir $(FINAL_DEF))clock_trees.log; \
	  test $$status -eq 0

# The first case clocks one tapb capture flop and one core flop through chains of delay cells. The
# second clocks the SRAMs through one buffer each, the flops through a delay cell, and stage one through
# a buffer after that delay cell: each group is tight and stage one lies 29 ps after the mean arrival,
# inside its window, so only the skew over all core_clk sinks fails.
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
	  grep -q 'FAIL: stage one lies outside the window' $(FLOW_TESTS)/clock_trees_bad.log && \
	  ! grep -q 'FAIL: tapa' $(FLOW_TESTS)/clock_trees_bad.log
	CHECK_DEF=$(FLOW_PROJECT)/tests/cases/clock_trees_bad_skew.def CHECK_SDC=$(FLOW_PROJECT)/tests/cases/clock_trees_bad.sdc \
	  $(OPENROAD_CHECK) $(FLOW_PROJECT)/scripts/check_clock_trees.tcl > $(FLOW_TESTS)/clock_trees_bad_skew.log 2>&1; \
	  status=$$?; grep -E '^(core|stage)|FAIL|failures' $(FLOW_TESTS)/clock_trees_bad_skew.log; \
	  test $$status -ne 0 && test $$(grep -c FAIL $(FLOW_TESTS)/clock_trees_bad_skew.log) -eq 1 && \
	  grep -q 'FAIL: core_clk skew [0-9.]* ps over 80.0 ps' $(FLOW_TESTS)/clock_trees_bad_skew.log

# PICTURE OF THE ROUTED LAYOUT
layout-picture:
	test -s $(FINAL_DEF)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(dir $(FINAL_DEF))layout.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_CHECK) $(FLOW_MK_DIR)/picture.tcl

# The small picture in the README: the placement of the final DEF without routing, its cells coloured
# by unit, the macros named and the pins on their edges.
README_PICTURE ?= $(FLOW_PROJECT)/doc/images/layout.png
PYTHON_EXE ?= python3

readme-picture:
	test -s $(FINAL_DEF)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) $(FLOW_MK_DIR)/placement_view.py $(FINAL_DEF) $(README_PICTURE)

# HAND-OFF VIEWS
# The views of an earlier make views against the final DEF: size, pins and their layers, the pin
# table against the LEF and the committed order, every model's ports, and the corners in order. Each
# mode's SDC is then read on the hand-off netlist alone and held to its source on the final DEF.
VIEWS_DIR ?= $(FLOW_PROJECT)/build/flow/views
VIEWS_WORK ?= $(FLOW_PROJECT)/build/flow/views_work
FUNC_SDC ?= $(FLOW_PROJECT)/constraints/func.sdc
SHIFT_SDC ?= $(FLOW_PROJECT)/constraints/shift.sdc
VIEWS_CHECK := $(VIEWS_WORK)/check
VIEWS_BAD := $(VIEWS_WORK)/bad
CHECK_VIEW_SDC = FLOW_SCAN_FREE=0 CHECK_DEF=$(FINAL_DEF) $(OPENROAD_CHECK) $(FLOW_PROJECT)/scripts/check_view_sdc.tcl

# The source constraints of one mode on the final DEF, the reference for its view: $(1) views folder,
# $(2) mode, $(3) source SDC, $(4) work folder.
define view_sdc_reference
	mkdir -p $(4)
	CHECK_VIEWS=$(1) CHECK_WORK=$(4) CHECK_MODE=$(2) CHECK_SOURCE_SDC=$(3) CHECK_SIDE=layout $(CHECK_VIEW_SDC) \
	  > $(4)/$(2)_layout.log 2>&1 || (tail -20 $(4)/$(2)_layout.log; exit 1)
	grep '^$(2) SDC' $(4)/$(2)_layout.log
endef

check-views:
	test -s $(FINAL_DEF) && test -d $(VIEWS_DIR)
	CHECK_VIEWS=$(VIEWS_DIR) CHECK_DEF=$(FINAL_DEF) $(OPENROAD_CHECK) $(FLOW_PROJECT)/scripts/check_views.tcl
	rm -rf $(VIEWS_CHECK)
	$(call view_sdc_reference,$(VIEWS_DIR),func,$(FUNC_SDC),$(VIEWS_CHECK))
	$(call view_sdc_reference,$(VIEWS_DIR),shift,$(SHIFT_SDC),$(VIEWS_CHECK))
	for mode in func shift; do \
	  CHECK_VIEWS=$(VIEWS_DIR) CHECK_WORK=$(VIEWS_CHECK) CHECK_MODE=$$mode CHECK_SIDE=views $(CHECK_VIEW_SDC) \
	    > $(VIEWS_CHECK)/$${mode}_views.log 2>&1; status=$$?; \
	  grep -E "^($$mode SDC|FAIL|check_view_sdc)" $(VIEWS_CHECK)/$${mode}_views.log || tail -20 $(VIEWS_CHECK)/$${mode}_views.log; \
	  test $$status -eq 0 || exit 1; \
	done

# Five damaged copies: the LEF with rec_valid renamed, rec_ready turned into an output in the LEF and
# the typical model, the slow and fast models swapped, rec_data[0] and rec_data[1] swapped in the pin
# table, and a shift SDC that lacks the delays of tapa_lane_data[5], names a missing register and
# sources the sign-off command's SDC procedures.
check-views-bad:
	test -s $(FINAL_DEF) && test -d $(VIEWS_DIR)
	rm -rf $(VIEWS_BAD)
	for case in pin direction corners order sdc; do mkdir -p $(VIEWS_BAD)/$$case && ln -s $(VIEWS_DIR)/* $(VIEWS_BAD)/$$case/; done
	rm $(VIEWS_BAD)/pin/flow_stitcher.lef $(VIEWS_BAD)/direction/flow_stitcher.lef $(VIEWS_BAD)/direction/flow_stitcher_typical.lib
	sed -e 's/^  PIN rec_valid$$/  PIN rec_valid_renamed/' -e 's/^  END rec_valid$$/  END rec_valid_renamed/' \
	  $(VIEWS_DIR)/flow_stitcher.lef > $(VIEWS_BAD)/pin/flow_stitcher.lef
	sed -e '/^  PIN rec_ready$$/{n;s/DIRECTION INPUT/DIRECTION OUTPUT/}' \
	  $(VIEWS_DIR)/flow_stitcher.lef > $(VIEWS_BAD)/direction/flow_stitcher.lef
	sed -e '/pin("rec_ready")/{n;s/direction : input/direction : output/}' \
	  $(VIEWS_DIR)/flow_stitcher_typical.lib > $(VIEWS_BAD)/direction/flow_stitcher_typical.lib
	ln -sf $(VIEWS_DIR)/flow_stitcher_fast.lib $(VIEWS_BAD)/corners/flow_stitcher_slow.lib
	ln -sf $(VIEWS_DIR)/flow_stitcher_slow.lib $(VIEWS_BAD)/corners/flow_stitcher_fast.lib
	rm $(VIEWS_BAD)/order/flow_stitcher_pins.csv $(VIEWS_BAD)/sdc/flow_stitcher_shift.sdc
	sed -e 's/,rec_data\[1\],/,rec_data[swap],/' -e 's/,rec_data\[0\],/,rec_data[1],/' -e 's/,rec_data\[swap\],/,rec_data[0],/' \
	  $(VIEWS_DIR)/flow_stitcher_pins.csv > $(VIEWS_BAD)/order/flow_stitcher_pins.csv
	sed -e '/get_ports {tapa_lane_data\[5\]}/d' $(VIEWS_DIR)/flow_stitcher_shift.sdc > $(VIEWS_BAD)/sdc/flow_stitcher_shift.sdc
	printf '%s\n' 'set_false_path -hold -to [get_cells {u_missing_sync/stage1*}]' 'source /opt/signoff/sdc.tcl' \
	  >> $(VIEWS_BAD)/sdc/flow_stitcher_shift.sdc
	$(call check_views_bad,pin,4,'LEF lacks pins of the layout (1): rec_valid$$' \
	  'LEF has pins that the layout lacks (1): rec_valid_renamed$$' \
	  'pin table lacks pins of the LEF (1): rec_valid_renamed$$' 'pin table has pins that the LEF lacks (1): rec_valid$$')
	$(call check_views_bad,direction,3,"LEF pins with another direction than the layout's: rec_ready$$" \
	  "typical model ports with another direction than the layout's: rec_ready$$" \
	  "pin table directions other than the LEF's: rec_ready$$")
	$(call check_views_bad,corners,1,'rec_valid clock-to-output at slow (.* ps) is not above fast (.* ps)')
	$(call check_views_bad,order,2,"pin table positions off the LEF's by more than 1 nm (2): rec_data.0.. rec_data.1.$$" \
	  "pin table is not in the committed order: row 1482 holds 'rec_data.0.' where the pin order has 'rec_data.1.'$$")
	$(call view_sdc_reference,$(VIEWS_BAD)/sdc,shift,$(SHIFT_SDC),$(VIEWS_BAD)/sdc_work)
	CHECK_VIEWS=$(VIEWS_BAD)/sdc CHECK_WORK=$(VIEWS_BAD)/sdc_work CHECK_MODE=shift CHECK_SIDE=views $(CHECK_VIEW_SDC) \
	  > $(VIEWS_BAD)/sdc.log 2>&1; status=$$?; grep -E 'FAIL|failures' $(VIEWS_BAD)/sdc.log; \
	  test $$status -ne 0 && test $$(grep -c FAIL $(VIEWS_BAD)/sdc.log) -eq 4 && \
	  grep -q 'FAIL: shift SDC: commands that are not SDC (1): source$$' $(VIEWS_BAD)/sdc.log && \
	  grep -q 'FAIL: shift SDC: lines that name a file or a session variable (1): source /opt/signoff/sdc.tcl$$' $(VIEWS_BAD)/sdc.log && \
	  grep -q "FAIL: shift SDC: read_sdc warns (2): .*instance 'u_missing_sync/stage1\*' not found" $(VIEWS_BAD)/sdc.log && \
	  grep -q 'FAIL: shift SDC: check_setup lines that the source constraints do not give .*tapa_lane_data.5.' $(VIEWS_BAD)/sdc.log

# Runs the check on one damaged copy: $(1) case, $(2) number of failures, $(3) the expected ones.
define check_views_bad
	CHECK_VIEWS=$(VIEWS_BAD)/$(1) CHECK_DEF=$(FINAL_DEF) $(OPENROAD_CHECK) $(FLOW_PROJECT)/scripts/check_views.tcl \
	  > $(VIEWS_BAD)/$(1).log 2>&1; status=$$?; grep -E 'FAIL|failures' $(VIEWS_BAD)/$(1).log; \
	  test $$status -ne 0 && test $$(grep -c FAIL $(VIEWS_BAD)/$(1).log) -eq $(2) && \
	  for message in $(3); do grep -q "FAIL: $$message" $(VIEWS_BAD)/$(1).log || exit 1; done
endef
