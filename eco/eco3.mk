# METAL-ONLY ECO 3: RECORD SEQUENCE BIT AND REVISION
# The RTL, testbench and model change is a second patch, applied on top of ECO 1's patched copy
# into a copy of its own in build/eco3/src, whose design file names that copy's files.
ECO3_PATCH := $(ECO_PROJECT)/eco/record_sequence.patch
ECO3_BUILD := $(ECO_PROJECT)/build/eco3
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_DESIGN := $(ECO3_SRC)/design.json
ECO3_RTL_FILES = $(addprefix $(ECO3_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_PROJECT)/design.json"))["files"]))'))
ECO3_CONFIG := signoff/flow_stitcher_eco3.toml
# The resynthesized patched RTL, the reference of the sign-off's equivalence (built in tools/eco.mk).
ECO3_NETLIST := $(ECO3_BUILD)/synth/flow_stitcher.v

.PHONY: eco3-source eco3-bench eco3-lock

$(ECO3_BUILD)/source.inputs: $(ECO3_PATCH) $(ECO_BUILD)/source.inputs
	$(content_stamp)

$(ECO3_DESIGN): $(ECO3_BUILD)/source.inputs $(ECO_DESIGN)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO_SRC)/. $(ECO3_SRC)
	patch -p1 --no-backup-if-mismatch -d $(ECO3_SRC) < $(ECO3_PATCH)
	sed -i 's#build/eco1/src/#build/eco3/src/#g' $@
	! grep -q 'build/eco1/src' $@

eco3-source: $(ECO3_DESIGN)

eco3-bench: $(ECO3_DESIGN)
	signoff run $(ECO3_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco3_bench

eco3-lock: $(ECO3_DESIGN)
	signoff run $(ECO3_CONFIG) --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/eco3_lock

# LAYOUT OF ECO 3
ECO3_FINAL_DIR := $(ECO3_BUILD)/final
ECO3_FINAL_DEF := $(ECO3_FINAL_DIR)/flow_stitcher.def
ECO3_FINAL_GDS := $(ECO3_FINAL_DIR)/flow_stitcher.gds
ECO3_SPARES_USED := $(ECO_PROJECT)/eco/eco3_spares.txt

# SIGN-OFF OF ECO 3
# The configuration of ECO 3 on its database, then the project's checks with every path pointed at it.
ECO3_SIGNOFF := build/signoff/eco3
ECO3_VIEWS := $(ECO3_BUILD)/views
ECO3_ON_DATABASE = $(MAKE) --no-print-directory FINAL_DEF=$(ECO3_FINAL_DEF) FINAL_GDS=$(ECO3_FINAL_GDS) \
  NETLIST_FINAL=$(ECO3_FINAL_DIR)/flow_stitcher.v GATE_BUILD=$(ECO3_BUILD)/gate_checks \
  VIEWS_DIR=$(ECO3_VIEWS) VIEWS_WORK=$(ECO3_BUILD)/views_work \
  LANE_DEF=$(ECO3_FINAL_DEF) LANE_PARASITICS=$(ECO_PROJECT)/$(ECO3_SIGNOFF)/parasitics LANE_BUILD=$(ECO3_BUILD)/lane_margins \
  PATHS_DEF=$(ECO3_FINAL_DEF) PATHS_PARASITICS=$(ECO_PROJECT)/$(ECO3_SIGNOFF)/parasitics PATHS_BUILD=$(ECO3_BUILD)/path_classes \
  SPARES_DEF=$(ECO3_FINAL_DEF) SPARES_OUT=$(ECO3_BUILD)/spares PATHS_EXTRA=$(ECO_PROJECT)/eco/eco3_path_classes.tcl

.PHONY: eco3-signoff-run eco3-check-final-layout eco3-check-clock-trees eco3-check-scan-shift eco3-views \
  eco3-check-views eco3-lane-margins eco3-path-classes eco3-picture

eco3-signoff-run: $(ECO3_FINAL_DEF) $(ECO3_DESIGN) $(ECO3_NETLIST)
	signoff run $(ECO3_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO3_SIGNOFF)

eco3-check-final-layout eco3-check-clock-trees eco3-check-scan-shift eco3-views eco3-check-views eco3-lane-margins \
  eco3-path-classes:
	test -s $(ECO3_FINAL_DEF)
	$(ECO3_ON_DATABASE) $(patsubst eco3-%,%,$@)

eco3-picture:
	test -s $(ECO3_FINAL_DEF)
	$(ECO3_ON_DATABASE) readme-picture README_PICTURE=$(ECO3_BUILD)/placement.png

# DRC WINDOWS OF ECO 3
# Every DRC window in which the wires of release 1.2 and ECO 3 differ must be reached by the default
# draw of ECO 3's sign-off run or by a seed draw on its GDS. The draws go on until each has been
# reached or ten draws in a row reach none of the rest.
ECO3_DRC_SEEDS := $(ECO_PROJECT)/build/drc_seeds/eco3
ECO3_DRC_PARALLEL ?= 4
ECO3_DRC_FIRST_SEED ?= 1
ECO3_DRAWS = $(ECO_PROJECT)/$(ECO3_SIGNOFF) $(patsubst %/,%,$(wildcard $(ECO3_DRC_SEEDS)/seed*/))

.PHONY: eco3-drc-seeds changed-windows-eco3

eco3-drc-seeds: $(ECO3_FINAL_DEF)
	test -d $(ECO3_SIGNOFF)/drc
	DRC_SEEDS_START=$(ECO_PROJECT)/$(ECO3_SIGNOFF) DRC_SEEDS_CHANGED="$(ECO2_FINAL_DEF) $(ECO3_FINAL_DEF)" PYTHON_EXE=$(PYTHON_EXE) \
	  bash $(ECO_PROJECT)/scripts/drc_seeds.sh $(ECO3_CONFIG) $(ECO3_DRC_SEEDS) $(ECO3_DRC_PARALLEL) $(ECO3_DRC_FIRST_SEED)

changed-windows-eco3:
	test -s $(ECO2_FINAL_DEF) && test -s $(ECO3_FINAL_DEF)
	for draw in $(ECO3_DRAWS); do test -d $$draw/drc || { echo "no draw in $$draw"; exit 1; }; done
	mkdir -p $(ECO3_BUILD)
	$(CHANGED_TOOL) --require-reached $(ECO2_FINAL_DEF) $(ECO3_FINAL_DEF) --reached $(ECO3_DRAWS) \
	  > $(ECO3_BUILD)/changed_windows.txt; status=$$?; sed -n '/^changed windows/,$$p' $(ECO3_BUILD)/changed_windows.txt; exit $$status

# OWN CHECKS OF THE SPARES, THE RESET AND THE CHAINS ON THE ECO 3 DATABASE
# The spares in use are held to the committed list, every other spare to ECO 2's rules. The
# four-state check also requires the sequence bit, which the earlier releases leave as unreset data.
.PHONY: eco3-check-spares eco3-check-spares-bad eco3-spare-table-check eco3-check-four-state eco3-check-four-state-bad \
  eco3-check-scan-shift-bad

eco3-check-spares eco3-check-spares-bad:
	test -s $(ECO3_FINAL_DEF)
	$(ECO3_ON_DATABASE) $(if $(filter %-bad,$@),check-spares-used-bad,check-spares) SPARES_USED=$(ECO3_SPARES_USED)

# The committed table of groups and used spares must match the database that make rebuilds.
eco3-spare-table-check:
	test -s $(ECO3_FINAL_DEF)
	$(ECO3_ON_DATABASE) spare-table SPARES_USED=$(ECO3_SPARES_USED) SPARE_TABLE=$(ECO3_BUILD)/spare_groups.rst
	diff $(ECO3_BUILD)/spare_groups.rst $(ECO_PROJECT)/doc/spare_groups_eco3.rst && echo "doc/spare_groups_eco3.rst matches the ECO 3 database"

eco3-check-four-state:
	test -s $(ECO3_FINAL_DEF)
	$(ECO3_ON_DATABASE) check-four-state FOUR_STATE_SEQUENCE=1

eco3-check-four-state-bad:
	test -s $(ECO3_FINAL_DEF)
	$(ECO3_ON_DATABASE) check-four-state-sequence-bad
	$(ECO3_ON_DATABASE) check-four-state-bad FOUR_STATE_SEQUENCE=1

eco3-check-scan-shift-bad:
	test -s $(ECO3_FINAL_DEF)
	$(ECO3_ON_DATABASE) check-scan-shift-bad check-scan-shift-tied-spare check-scan-shift-clocked-spare-bad \
	  check-scan-shift-tied-flop-bad

# BAD CASES OF THE SEQUENCE BIT AND ID
# Copies of the patched copy with one change made by hand. The sequence bit's assertion in the record
# output is commented out first, because drawn mutants are simulated without assertions and it would
# stop the run before the bench's own check. Each copy must fail its run at the check written for it.
ECO3_BAD_CASES := $(ECO3_BUILD)/bad_cases
ECO3_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(ECO_PROJECT)/design.json"))["clocks"][0]["period_ns"])')
SEQUENCE_ASSERTION := 'assert property (@(posedge clk) (rec_sequence'

.PHONY: eco3-bench-bad eco3-bench-clear-bad eco3-bench-valid-toggle-bad eco3-bench-ready-toggle-bad eco3-bench-reset-take-bad \
  eco3-bench-no-toggle-bad eco3-bench-no-clear-bad eco3-bench-id-bad eco3-bench-assertion-bad

# Copies the patched sources into $(1)/src, comments out the assertion if $(2) is 1, and replaces text
# $(4) of rtl/$(3) with $(5).
define eco3_bad_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(ECO3_SRC) $(1)/src
	$(if $(filter 1,$(2)),python3 $(ECO_PROJECT)/tests/cases/replace_text.py $(1)/src/rtl/record_out.sv \
	  $(1)/src/rtl/record_out.sv --old $(SEQUENCE_ASSERTION) --new '// '$(SEQUENCE_ASSERTION))
	python3 $(ECO_PROJECT)/tests/cases/replace_text.py $(1)/src/rtl/$(3) $(1)/src/rtl/$(3) --old $(4) --new $(5)
endef

eco3-bench-bad: eco3-bench-clear-bad eco3-bench-valid-toggle-bad eco3-bench-ready-toggle-bad eco3-bench-reset-take-bad \
  eco3-bench-no-toggle-bad eco3-bench-no-clear-bad eco3-bench-id-bad eco3-bench-assertion-bad

# The clear does not wait for rec_valid to fall, so a record waiting at a core reset loses its bit.
eco3-bench-clear-bad: $(ECO3_DESIGN)
	$(call eco3_bad_copy,$(ECO3_BAD_CASES)/clear,1,record_out.sv,'if (!rec_valid) begin',"if (1'b1) begin")
	bash $(ECO_PROJECT)/scripts/eco_bad_case.sh $(ECO3_BAD_CASES)/clear/src $(ECO3_BAD_CASES)/clear/run reset_core \
	  'rec_data\[48\] changed from 1 to 0 after an edge in core reset at which'
	grep '^ERROR .*CASE tc_reset_record_waiting edge 1 bit 1 FAIL' $(ECO3_BAD_CASES)/clear/run/run.log

# The bit toggles on rec_valid alone, so it moves under backpressure.
eco3-bench-valid-toggle-bad: $(ECO3_DESIGN)
	$(call eco3_bad_copy,$(ECO3_BAD_CASES)/valid_toggle,1,record_out.sv,'end else if (rec_valid && rec_ready) begin',\
	  'end else if (rec_valid) begin')
	bash $(ECO_PROJECT)/scripts/eco_bad_case.sh $(ECO3_BAD_CASES)/valid_toggle/src $(ECO3_BAD_CASES)/valid_toggle/run \
	  workload 'rec_data\[48\] changed from . to . after an edge at which its record waited with rec_ready 0'

# The bit toggles on rec_ready alone, so it moves while no record is offered.
eco3-bench-ready-toggle-bad: $(ECO3_DESIGN)
	$(call eco3_bad_copy,$(ECO3_BAD_CASES)/ready_toggle,1,record_out.sv,'end else if (rec_valid && rec_ready) begin',\
	  'end else if (rec_ready) begin')
	bash $(ECO_PROJECT)/scripts/eco_bad_case.sh $(ECO3_BAD_CASES)/ready_toggle/src $(ECO3_BAD_CASES)/ready_toggle/run \
	  basic 'rec_data\[48\] changed from . to . after an edge with rec_valid 0 outside core reset'

# A take at an edge in core reset toggles the bit.
eco3-bench-reset-take-bad: $(ECO3_DESIGN)
	$(call eco3_bad_copy,$(ECO3_BAD_CASES)/reset_take,1,record_out.sv,'end else if (rec_valid && rec_ready) begin',\
	  'end\n    if (rec_valid && rec_ready) begin')
	bash $(ECO_PROJECT)/scripts/eco_bad_case.sh $(ECO3_BAD_CASES)/reset_take/src $(ECO3_BAD_CASES)/reset_take/run \
	  reset_core 'rec_data\[48\] changed from . to . after an edge in core reset at which a record was taken'

# The bit never toggles: the record comparison sees 0 in the second record.
eco3-bench-no-toggle-bad: $(ECO3_DESIGN)
	$(call eco3_bad_copy,$(ECO3_BAD_CASES)/no_toggle,1,record_out.sv,'rec_sequence <= !rec_sequence;',\
	  'rec_sequence <= rec_sequence;')
	bash $(ECO_PROJECT)/scripts/eco_bad_case.sh $(ECO3_BAD_CASES)/no_toggle/src $(ECO3_BAD_CASES)/no_toggle/run basic \
	  'record mismatch .*, bit 48 is 0 in record 2 after the core reset'

# The core reset never clears the bit.
eco3-bench-no-clear-bad: $(ECO3_DESIGN)
	$(call eco3_bad_copy,$(ECO3_BAD_CASES)/no_clear,1,record_out.sv,"rec_sequence <= 1'b0;",'rec_sequence <= rec_sequence;')
	bash $(ECO_PROJECT)/scripts/eco_bad_case.sh $(ECO3_BAD_CASES)/no_clear/src $(ECO3_BAD_CASES)/no_clear/run reset_core \
	  'rec_data\[48\] is 1 in the first cycle out of core reset, expected 0'
	grep '^ERROR .*record mismatch .*, bit 48 is 1 in record 1 after the core reset' $(ECO3_BAD_CASES)/no_clear/run/run.log

# ID left at release 1.2's value, read after reset, next to other reads and, in the second run, in the
# first cycle after a core reset.
eco3-bench-id-bad: $(ECO3_DESIGN)
	$(call eco3_bad_copy,$(ECO3_BAD_CASES)/id,0,fs_pkg.sv,"32'h4653_0003","32'h4653_0002")
	bash $(ECO_PROJECT)/scripts/eco_bad_case.sh $(ECO3_BAD_CASES)/id/src $(ECO3_BAD_CASES)/id/run basic \
	  'register 00 after reset reads 46530002, expected 46530003'
	grep '^ERROR .*register 00 read next to other reads reads 46530002, expected 46530003' $(ECO3_BAD_CASES)/id/run/run.log
	$(ECO3_BAD_CASES)/id/run/obj/bench +verilator+seed+1 +test=reset_core +period_ns=$(ECO3_PERIOD) \
	  > $(ECO3_BAD_CASES)/id/run/reset_core.log 2>&1 || true
	grep -x 'BENCH FAIL' $(ECO3_BAD_CASES)/id/run/reset_core.log
	grep '^ERROR .*register 00 read in the first cycle after a core reset reads 46530002, expected 46530003' \
	  $(ECO3_BAD_CASES)/id/run/reset_core.log

# The clear that does not wait for rec_valid, with the assertion of the record output left in. The
# assertion stops the run with no verdict, which the bad-case script reports as not seen, so its
# result is inverted and the assertion's message is required instead.
eco3-bench-assertion-bad: $(ECO3_DESIGN)
	$(call eco3_bad_copy,$(ECO3_BAD_CASES)/assertion,0,record_out.sv,'if (!rec_valid) begin',"if (1'b1) begin")
	! bash $(ECO_PROJECT)/scripts/eco_bad_case.sh $(ECO3_BAD_CASES)/assertion/src $(ECO3_BAD_CASES)/assertion/run \
	  reset_core 'no pattern'
	grep 'Assertion failed in .*u_record_out' $(ECO3_BAD_CASES)/assertion/run/run.log
