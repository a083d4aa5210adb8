# SPARE GROUPS
# The spare check and the table of groups read the final DEF and never start the layout. The
# synthetic cases add groups in memory to the routed DEF that the spare stage writes before it adds
# its groups (5_2_route.def), which holds none.

SPARES_SCRIPTS := $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))
SPARES_PROJECT := $(patsubst %/,%,$(dir $(SPARES_SCRIPTS)))
FLOW_HOME ?= /opt/orfs/flow
SPARES_DEF ?= $(SPARES_PROJECT)/build/flow/final/flow_stitcher.def
SPARES_BASE_DEF ?= $(SPARES_PROJECT)/build/flow/orfs/results/asap7/flow_stitcher/base/5_2_route.def
SPARES_OUT ?= $(SPARES_PROJECT)/build/spares
SPARES_MIN_GROUPS ?= 40
SPARES_CELL_DISTANCE ?= 20.0
# Along the north band the nearest balanced core_clk leaf lies up to 34 um from a group, since the
# pass-through's stage one has its own early branch there. 35 um of M4 adds about 0.7 kohm and 7 fF
# to the leaf, about 2 ps at the fix flop, which the group's delay cells cover for hold.
SPARES_LEAF_DISTANCE ?= 35.0
SPARES_THREADS ?= 2
SPARES_RUN ?=
SPARE_TABLE ?= $(SPARES_PROJECT)/doc/spare_groups.rst
# A list of the spares that a fix uses, with every signal pin and its net. Empty while no fix uses one.
SPARES_USED ?=
SPARES_CASES := $(SPARES_PROJECT)/tests/cases/spare_groups.tcl
SPARES_COMMA := ,

SPARES_LIMITS = SPARES_MIN_GROUPS=$(SPARES_MIN_GROUPS) SPARES_CELL_DISTANCE=$(SPARES_CELL_DISTANCE) \
  SPARES_LEAF_DISTANCE=$(SPARES_LEAF_DISTANCE)
SPARES_OPENROAD = FLOW_HOME=$(FLOW_HOME) openroad -no_splash -threads $(SPARES_THREADS) -exit $(SPARES_SCRIPTS)/check_spares.tcl
SPARES_CHECK = $(SPARES_LIMITS) $(if $(SPARES_USED),SPARES_USED=$(SPARES_USED) \
  SPARES_USED_SOURCE=$(call SPARES_SOURCE,$(SPARES_USED))) $(SPARES_OPENROAD)

# The DEF as the table names it, inside the project where it can.
SPARES_SOURCE = $(patsubst $(SPARES_PROJECT)/%,%,$(abspath $(1)))

.PHONY: check-spares check-spares-bad check-spares-synthetic spare-table spare-table-check spare-table-synthetic \
  check-spares-used-bad

check-spares:
	test -s $(SPARES_DEF)
	mkdir -p $(SPARES_OUT)
	SPARES_DEF=$(SPARES_DEF) $(SPARES_CHECK) > $(SPARES_OUT)/check_spares.log 2>&1; status=$$?; \
	  grep -E '^(contents|groups|used spares|inputs|clock pins|outputs|tie nets|compact|cell distance|leaves|leaf|FAIL|check_spares)' \
	    $(SPARES_OUT)/check_spares.log || tail -20 $(SPARES_OUT)/check_spares.log; \
	  test $$status -eq 0

# The table is written only when the check passes. The committed one comes from the final DEF.
spare-table:
	test -s $(SPARES_DEF)
	mkdir -p $(SPARES_OUT)
	SPARES_DEF=$(SPARES_DEF) SPARES_TABLE=$(SPARE_TABLE) SPARES_SOURCE=$(call SPARES_SOURCE,$(SPARES_DEF)) \
	  SPARES_RUN='$(SPARES_RUN)' $(SPARES_CHECK) > $(SPARES_OUT)/spare_table.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_spares)' $(SPARES_OUT)/spare_table.log || tail -20 $(SPARES_OUT)/spare_table.log; \
	  test $$status -eq 0 && test -s $(SPARE_TABLE)

# The committed table must match the final DEF that make rebuilds.
spare-table-check:
	test -s $(SPARES_DEF)
	$(MAKE) --no-print-directory spare-table SPARE_TABLE=$(SPARES_OUT)/spare_groups.rst
	diff $(SPARES_OUT)/spare_groups.rst $(SPARES_PROJECT)/doc/spare_groups.rst && echo "doc/spare_groups.rst matches $(call SPARES_SOURCE,$(SPARES_DEF))"

# SYNTHETIC GROUPS
# An 8 x 6 grid of groups on the routed DEF without spares, each on the standard cell nearest its grid
# point, and further groups until every cell has one within 19 um. The check must pass on it.
check-spares-synthetic spare-table-synthetic: SPARES_SYNTHETIC = SPARES_DEF=$(SPARES_BASE_DEF) \
  SPARES_SETUP=$(SPARES_CASES) SPARES_GRID=8x6 SPARES_FILL=19

check-spares-synthetic:
	test -s $(SPARES_BASE_DEF)
	mkdir -p $(SPARES_OUT)
	$(SPARES_SYNTHETIC) $(SPARES_CHECK) > $(SPARES_OUT)/synthetic.log 2>&1; status=$$?; \
	  grep -E '^(spare_groups|contents|groups|inputs|clock pins|outputs|tie nets|compact|cell distance|leaves|leaf|FAIL|check_spares)' \
	    $(SPARES_OUT)/synthetic.log || tail -20 $(SPARES_OUT)/synthetic.log; \
	  test $$status -eq 0

# The table of the synthetic groups goes under build/ alone.
spare-table-synthetic:
	test -s $(SPARES_BASE_DEF)
	mkdir -p $(SPARES_OUT)
	$(SPARES_SYNTHETIC) SPARES_TABLE=$(SPARES_OUT)/spare_groups_synthetic.rst SPARES_COMMAND='make spare-table-synthetic' \
	  SPARES_SOURCE=$(call SPARES_SOURCE,$(SPARES_BASE_DEF)) $(SPARES_CHECK) > $(SPARES_OUT)/synthetic_table.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check_spares)' $(SPARES_OUT)/synthetic_table.log; \
	  test $$status -eq 0 && test -s $(SPARES_OUT)/spare_groups_synthetic.rst

# BAD CASES
# The synthetic groups with group 02 damaged: an input on the signal net of a nearby cell, the first
# flop clocked from the leaf of a nearby core flop, an output on a net, and the XOR2 removed. Each
# gives exactly its own failure. Then the routed DEF without spares, and two groups alone,
# the second moved to the middle of the core's west edge with its HB4 a further 25 um east. The
# core_clk tree is dense enough that no place in the core lies 25 um from an ungated leaf, so the
# last case bounds the leaf distance at 10 um to see that limit fail (group 02 lies 15.8 um from one).
check-spares-bad:
	test -s $(SPARES_BASE_DEF)
	mkdir -p $(SPARES_OUT)
	$(call spares_bad,input,8x6,19,1,'inputs: spare_02_nand0/A is on net .* driven by .*$(SPARES_COMMA) not on a tie net of group 02$$')
	$(call spares_bad,clock,8x6,19,1,'clock pins: spare_02_flop0/CLK is on net .* driven by .*$(SPARES_COMMA) not on a tie net of group 02$$')
	$(call spares_bad,output,8x6,19,1,'outputs: spare_02_inv0/Y is on net eco_fix_02$$')
	$(call spares_bad,missing,8x6,19,1,'contents: group 02 lacks spare_02_xor2$$')
	SPARES_DEF=$(SPARES_BASE_DEF) $(SPARES_CHECK) > $(SPARES_OUT)/bad_none.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_spares)' $(SPARES_OUT)/bad_none.log; \
	  test $$status -ne 0 && test $$(grep -c '^FAIL' $(SPARES_OUT)/bad_none.log) -eq 1 && \
	  grep -q '^FAIL: groups: no instance named spare_\*$$' $(SPARES_OUT)/bad_none.log
	$(call spares_bad,far,2x1,0,7,'groups: 2 groups$(SPARES_COMMA) under 40$$' \
	  'cell distance: .* lies [0-9.]* um from the nearest group (0[12])$(SPARES_COMMA) over 20.0 um$$' \
	  'compact: spare_02_hb1 lies [0-9.]* um from its group.s centre$(SPARES_COMMA) over 10.0 um$$' \
	  'leaf core_clk: group 02 lies [0-9.]* um from its nearest ungated core_clk leaf$(SPARES_COMMA) over 10.0 um$$' \
	  'leaf tapa_fclk: leaf .* lies [0-9.]* um from the nearest group$(SPARES_COMMA) over 10.0 um$$' \
	  'leaf tapb_fclk: leaf .* lies [0-9.]* um from the nearest group$(SPARES_COMMA) over 10.0 um$$' \
	  'leaf ring_clk: leaf .* lies [0-9.]* um from the nearest group$(SPARES_COMMA) over 10.0 um$$',SPARES_LEAF_DISTANCE=10)

# One damaged case: $(1) case, $(2) grid, $(3) fill distance, $(4) number of failures, $(5) the
# expected ones, $(6) limits that differ from the defaults.
define spares_bad
	SPARES_DEF=$(SPARES_BASE_DEF) SPARES_SETUP=$(SPARES_CASES) SPARES_GRID=$(2) SPARES_FILL=$(3) SPARES_CASE=$(1) \
	  $(SPARES_LIMITS) $(6) $(SPARES_OPENROAD) > $(SPARES_OUT)/bad_$(1).log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_spares)' $(SPARES_OUT)/bad_$(1).log; \
	  test $$status -ne 0 && test $$(grep -c '^FAIL' $(SPARES_OUT)/bad_$(1).log) -eq $(4) && \
	  for message in $(5); do grep -q "^FAIL: $$message" $(SPARES_OUT)/bad_$(1).log || exit 1; done
endef

# SPARES IN USE: BAD CASES
# Run on ECO 3's database with its list. A used spare's input back on its tie net, one left open, a
# pin missing from the list, a listed net that is not the pin's, a free spare's input on a signal net,
# a spare that does not exist, a line that does not parse, and the database judged without the list.
# Each gives exactly its own failures.
SPARES_USED_CASES := $(SPARES_PROJECT)/tests/cases/spares_used.tcl

check-spares-used-bad:
	test -s $(SPARES_DEF) && test -s "$(SPARES_USED)"
	mkdir -p $(SPARES_OUT)/used
	$(call spares_used_bad,tied,SPARES_USED=$(SPARES_USED) SPARES_SETUP=$(SPARES_USED_CASES) SPARES_CASE=tied,1, \
	  'used spares: spare_30_nor0/A is on net spare_30_low0$(SPARES_COMMA) not on net23452$$')
	$(call spares_used_bad,open,SPARES_USED=$(SPARES_USED) SPARES_SETUP=$(SPARES_USED_CASES) SPARES_CASE=open,1, \
	  'used spares: spare_30_inv0/A is on no net$(SPARES_COMMA) not on eco3_sequence_n$$')
	grep -v '^spare_30_nor1 B ' $(SPARES_USED) > $(SPARES_OUT)/used/unlisted.txt
	$(call spares_used_bad,unlisted,SPARES_USED=$(SPARES_OUT)/used/unlisted.txt,1, \
	  'used spares: spare_30_nor1/B is on net eco3_sequence_clear$(SPARES_COMMA) and .*unlisted.txt names no net for it$$')
	sed 's/^spare_30_xor2 B .*/spare_30_xor2 B rec_valid/' $(SPARES_USED) > $(SPARES_OUT)/used/wrong_net.txt
	$(call spares_used_bad,wrong_net,SPARES_USED=$(SPARES_OUT)/used/wrong_net.txt,1, \
	  'used spares: spare_30_xor2/B is on net .*$(SPARES_COMMA) not on rec_valid$$')
	$(call spares_used_bad,free,SPARES_USED=$(SPARES_USED) SPARES_SETUP=$(SPARES_USED_CASES) SPARES_CASE=free,1, \
	  'inputs: spare_30_nand0/A is on net eco3_sequence_n driven by spare_30_flop0/QN$(SPARES_COMMA) not on a tie net of group 30$$')
	(cat $(SPARES_USED); echo 'spare_61_inv0 A eco3_sequence') > $(SPARES_OUT)/used/missing.txt
	$(call spares_used_bad,missing,SPARES_USED=$(SPARES_OUT)/used/missing.txt,1, \
	  'used spares: .*missing.txt names spare_61_inv0$(SPARES_COMMA) which the database does not hold$$')
	(cat $(SPARES_USED); echo 'spare_30_nand0 A') > $(SPARES_OUT)/used/unparsed.txt
	$(call spares_used_bad,unparsed,SPARES_USED=$(SPARES_OUT)/used/unparsed.txt,1, \
	  'used spares: line [0-9]* of .*unparsed.txt is not .spare pin net.: spare_30_nand0 A$$')
	$(call spares_used_bad,no_list,SPARES_USED=,21, \
	  'inputs: spare_30_nor0/A is on net net23452 driven by .*$(SPARES_COMMA) not on a tie net of group 30$$' \
	  'clock pins: spare_30_flop0/CLK is on net clknet_leaf_441_core_trunk_3 driven by .*$(SPARES_COMMA) not on a tie net of group 30$$' \
	  'outputs: spare_58_ao22/Y is on net eco3_read_data_0$$')

# One case on the database given: $(1) case, $(2) its settings, $(3) number of failures, $(4) the
# expected ones.
define spares_used_bad
	SPARES_DEF=$(SPARES_DEF) SPARES_USED_SOURCE= $(2) $(SPARES_LIMITS) $(SPARES_OPENROAD) > $(SPARES_OUT)/used/bad_$(1).log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_spares)' $(SPARES_OUT)/used/bad_$(1).log; \
	  test $$status -ne 0 && test $$(grep -c '^FAIL' $(SPARES_OUT)/used/bad_$(1).log) -eq $(3) && \
	  for message in $(4); do grep -q "^FAIL: $$message" $(SPARES_OUT)/used/bad_$(1).log || exit 1; done
endef
