# Checks and pictures of the placed design with the open tools, included by the project's Makefile.
# The placed DEF comes from the layout flow (make place).

FLOW_MK_DIR := $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))
FLOW_PROJECT := $(patsubst %/,%,$(dir $(FLOW_MK_DIR)))
FLOW_HOME ?= /opt/orfs/flow
PLACED_DEF ?= $(FLOW_PROJECT)/build/flow/orfs/results/asap7/flow_stitcher/base/3_3_place_gp.def
OPENROAD_CHECK = FLOW_HOME=$(FLOW_HOME) openroad -no_splash -threads 8 -exit

.PHONY: layout-ci check-constraints check-constraints-bad check-floorplan check-floorplan-bad placement-picture

# CI
# Layout to global placement, then both checks on it and both checks on their bad cases.
layout-ci: check-constraints check-floorplan check-constraints-bad check-floorplan-bad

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

# PICTURE
placement-picture: $(PLACED_DEF)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_PROJECT)/build/flow/placement.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_CHECK) $(FLOW_MK_DIR)/picture.tcl
