# DRC windows in which two DEFs differ, and whether the sign-off DRC draws reached them. Runs on its
# own (make -f scripts/changed_windows.mk TARGET) or included from the top Makefile.

CHANGED_SCRIPTS := $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))
CHANGED_PROJECT := $(patsubst %/,%,$(dir $(CHANGED_SCRIPTS)))
CHANGED_BUILD ?= $(CHANGED_PROJECT)/build/changed_windows
CHANGED_CASES := $(CHANGED_PROJECT)/tests/cases
PYTHON_EXE ?= python3
CHANGED_TOOL = $(PYTHON_EXE) $(CHANGED_SCRIPTS)/changed_windows.py

# Release 1.0 against the ECO, with the default draw of the ECO's sign-off run and the seed draws
CHANGED_BEFORE ?= $(CHANGED_PROJECT)/build/flow/final/flow_stitcher.def
CHANGED_AFTER ?= $(CHANGED_PROJECT)/build/eco1/final/flow_stitcher.def
CHANGED_DRAW_ROOT ?= $(CHANGED_PROJECT)/build
CHANGED_DRAWS ?= $(CHANGED_DRAW_ROOT)/signoff/eco1 \
  $(patsubst %/,%,$(wildcard $(CHANGED_DRAW_ROOT)/drc_seeds/*/seed*/))

.PHONY: changed-windows-eco1 changed-windows-case changed-windows-bad changed-windows-unreached-bad

changed-windows-eco1:
	test -s $(CHANGED_BEFORE) && test -s $(CHANGED_AFTER)
	for draw in $(CHANGED_DRAWS); do test -d $$draw/drc || { echo "no draw in $$draw"; exit 1; }; done
	mkdir -p $(CHANGED_BUILD)
	$(CHANGED_TOOL) --require-reached $(CHANGED_BEFORE) $(CHANGED_AFTER) --reached $(CHANGED_DRAWS) \
	  > $(CHANGED_BUILD)/eco1.txt; status=$$?; sed -n '/^changed windows/,$$p' $(CHANGED_BUILD)/eco1.txt; exit $$status

# Two small DEFs of the real die: a cell moved from column 24 to column 5, one added, a filler removed
# and another given a new master, one net rerouted, one added and one reordered without a change, and a
# power stripe added. The expected report was worked out by hand.
changed-windows-case:
	mkdir -p $(CHANGED_BUILD)
	$(CHANGED_TOOL) $(CHANGED_CASES)/changed_windows_before.def $(CHANGED_CASES)/changed_windows_after.def \
	  > $(CHANGED_BUILD)/case.txt
	tail -n +3 $(CHANGED_BUILD)/case.txt | diff - $(CHANGED_CASES)/changed_windows_expected.txt

# Damaged copies of the small DEFs, each of which must stop the script with its own message: the file
# cut short in the middle of NETS, a via name the LEF and DEF lack, a component count off by one, and
# a pin moved with no cell or wire changed. Then the good pair with a draw folder that holds no draw.
CHANGED_BAD := $(CHANGED_BUILD)/bad

define changed_bad
	$(CHANGED_TOOL) $(CHANGED_CASES)/changed_windows_before.def $(CHANGED_BAD)/$(1).def > $(CHANGED_BAD)/$(1).log 2>&1; \
	  status=$$?; cat $(CHANGED_BAD)/$(1).log; test $$status -ne 0 && grep -q $(2) $(CHANGED_BAD)/$(1).log
endef

changed-windows-bad:
	rm -rf $(CHANGED_BAD) && mkdir -p $(CHANGED_BAD)
	head -n 40 $(CHANGED_CASES)/changed_windows_after.def > $(CHANGED_BAD)/cut.def
	sed 's/VIA23$$/VIA2X/' $(CHANGED_CASES)/changed_windows_after.def > $(CHANGED_BAD)/via.def
	sed 's/^COMPONENTS 5 ;/COMPONENTS 6 ;/' $(CHANGED_CASES)/changed_windows_after.def > $(CHANGED_BAD)/count.def
	sed 's/PLACED ( 1000 0 ) N/PLACED ( 2000 0 ) N/' $(CHANGED_CASES)/changed_windows_before.def > $(CHANGED_BAD)/pin.def
	$(call changed_bad,cut,'^FAIL: .*cut.def: NETS section has no END NETS$$')
	$(call changed_bad,via,'^FAIL: .*via.def: unparsed word VIA2X in the routing on M2$$')
	$(call changed_bad,count,'^FAIL: .*count.def: COMPONENTS declares 6 but holds 5$$')
	$(call changed_bad,pin,'^FAIL: the DEFs differ (PINS) but no changed cell or wire was found$$')
	mkdir -p $(CHANGED_BAD)/no_draw
	$(CHANGED_TOOL) $(CHANGED_CASES)/changed_windows_before.def $(CHANGED_CASES)/changed_windows_after.def \
	  --reached $(CHANGED_BAD)/no_draw > $(CHANGED_BAD)/no_draw.log 2>&1; \
	  status=$$?; grep FAIL $(CHANGED_BAD)/no_draw.log; test $$status -ne 0 && \
	  grep -q '^FAIL: .*no_draw: draw cannot be counted, drc no readable verdict' $(CHANGED_BAD)/no_draw.log

# The small DEFs against the default draw of the ECO's sign-off run, which reaches columns 5 and 10 of
# row 0 but not column 24 of rows 0 and 1.
changed-windows-unreached-bad:
	test -d $(CHANGED_DRAW_ROOT)/signoff/eco1/drc
	mkdir -p $(CHANGED_BAD)
	$(CHANGED_TOOL) --require-reached $(CHANGED_CASES)/changed_windows_before.def $(CHANGED_CASES)/changed_windows_after.def \
	  --reached $(CHANGED_DRAW_ROOT)/signoff/eco1 > $(CHANGED_BAD)/unreached.log 2>&1; \
	  status=$$?; cat $(CHANGED_BAD)/unreached.log; test $$status -eq 1 && \
	  grep -q '^FAIL: 2 changed windows were reached by no draw$$' $(CHANGED_BAD)/unreached.log && \
	  grep -qx '  column 24 row  0' $(CHANGED_BAD)/unreached.log && grep -qx '  column 24 row  1' $(CHANGED_BAD)/unreached.log

# Release 1.1 against ECO 2, with the default draw of ECO 2's sign-off run and the seed draws on its GDS
CHANGED_ECO2_DRAWS ?= $(CHANGED_DRAW_ROOT)/signoff/eco2 $(patsubst %/,%,$(wildcard $(CHANGED_DRAW_ROOT)/drc_seeds/eco2/seed*/))

.PHONY: changed-windows-eco2
changed-windows-eco2:
	test -s $(CHANGED_PROJECT)/build/eco1/final/flow_stitcher.def && test -s $(CHANGED_PROJECT)/build/eco2/final/flow_stitcher.def
	for draw in $(CHANGED_ECO2_DRAWS); do test -d $$draw/drc || { echo "no draw in $$draw"; exit 1; }; done
	mkdir -p $(CHANGED_BUILD)
	$(CHANGED_TOOL) --require-reached $(CHANGED_PROJECT)/build/eco1/final/flow_stitcher.def \
	  $(CHANGED_PROJECT)/build/eco2/final/flow_stitcher.def --reached $(CHANGED_ECO2_DRAWS) \
	  > $(CHANGED_BUILD)/eco2.txt; status=$$?; sed -n '/^changed windows/,$$p' $(CHANGED_BUILD)/eco2.txt; exit $$status
