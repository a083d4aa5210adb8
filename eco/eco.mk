# FUNCTIONAL ECO 1: GAPS AND BEHIND COUNTERS
# The RTL, testbench and model change is a patch on a copy of the frozen sources, in build/eco1/src.
# Its design file names the copy's files, so the ECO's sign-off reads the patched design.

ECO_PROJECT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))))
ECO_PATCH := $(ECO_PROJECT)/eco/record_status_counters.patch
ECO_BUILD := $(ECO_PROJECT)/build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_COPIED := design.json $(shell cd $(ECO_PROJECT) && ls rtl/*.sv tb/*.sv tb/macros/*.sv)
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_PROJECT)/design.json"))["files"]))'))
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/flow_stitcher.def
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/flow_stitcher.gds
ECO_CONFIG := signoff/flow_stitcher_eco1.toml
ECO_NETLIST := $(ECO_BUILD)/synth/flow_stitcher.v
ECO_CONES := $(ECO_BUILD)/cones.tcl

.PHONY: eco-source eco-bench eco-layout

$(ECO_BUILD)/source.inputs: $(ECO_PATCH) $(addprefix $(ECO_PROJECT)/,$(ECO_COPIED))
	$(content_stamp)

$(ECO_DESIGN): $(ECO_BUILD)/source.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(ECO_PROJECT) && cp --parents $(ECO_COPIED) $(ECO_SRC)
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); src = sys.argv[2]; \
	  design["files"] = [src + "/" + f for f in design["files"]]; \
	  design["bench"]["files"] = [src + "/" + f for f in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [src + "/" + f for f in design["bench"]["inc"]]; \
	  design["model"] = src + "/" + design["model"]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ build/eco1/src

eco-source: $(ECO_DESIGN)

eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco1_bench

# CARRY RUN
# The patched bench's run +test=carry takes GAPS and BEHIND past 65,535 with about 135,000 records. The
# sign-off bench has its twelve runs, so there the carry follows the backpressure run (+carry). This
# target runs it alone, and its bad case needs no sign-off.
ECO_CARRY := $(ECO_BUILD)/carry
ECO_CARRY_BAD := $(ECO_BUILD)/carry_bad
CARRY_JOBS ?= 4

.PHONY: eco-bench-carry eco-bench-carry-bad

eco-bench-carry: $(ECO_DESIGN)
	CARRY_JOBS=$(CARRY_JOBS) bash $(ECO_PROJECT)/scripts/eco_carry.sh $(ECO_SRC) $(ECO_CARRY)

# A copy whose GAPS and BEHIND never carry into their upper halves must fail at the first read after
# the carry of GAPS.
eco-bench-carry-bad: $(ECO_DESIGN)
	rm -rf $(ECO_CARRY_BAD)
	mkdir -p $(ECO_CARRY_BAD)
	cp -r $(ECO_SRC) $(ECO_CARRY_BAD)/src
	patch -p1 --no-backup-if-mismatch -d $(ECO_CARRY_BAD)/src < $(ECO_PROJECT)/tests/cases/counters_no_carry.patch
	! CARRY_JOBS=$(CARRY_JOBS) bash $(ECO_PROJECT)/scripts/eco_carry.sh $(ECO_CARRY_BAD)/src $(ECO_CARRY_BAD)/run
	grep '^ERROR .*register 1e after the carry of GAPS reads 0,' $(ECO_CARRY_BAD)/run/run.log

# MUTANT TESTS ON THE PATCHED COPY
# Copies of the patched copy with one mutation of the key table made by hand. Each must fail its run of
# the sign-off bench at the case written for it: tc_rep_each_way_pair with the age comparison of ways 2
# (oldest) and 3 left out of oldest, and tc_walk_idle_pass with walk_clean stuck at 0.
ECO_BAD_CASES := $(ECO_BUILD)/bad_cases

.PHONY: eco-bench-oldest-bad eco-bench-walk-bad

# Copies the patched sources into $(1)/src and replaces text $(2) of its key table with $(3).
define eco_bad_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(ECO_SRC) $(1)/src
	python3 $(ECO_PROJECT)/tests/cases/replace_text.py $(1)/src/rtl/key_table.sv $(1)/src/rtl/key_table.sv --old $(2) --new $(3)
endef

OLDEST_TEXT := '(v < w)))) begin'
OLDEST_MUTATED := '(v < w))) && !((w == 2) && (v == 3))) begin'
WALK_TEXT := "assign walk_clean = (walk_mask == 4'd0);"
WALK_MUTATED := "assign walk_clean = 1'b0;"

eco-bench-oldest-bad: $(ECO_DESIGN)
	$(call eco_bad_copy,$(ECO_BAD_CASES)/oldest,$(OLDEST_TEXT),$(OLDEST_MUTATED))
	bash $(ECO_PROJECT)/scripts/eco_bad_case.sh $(ECO_BAD_CASES)/oldest/src $(ECO_BAD_CASES)/oldest/run cm \
	  'REP with its REQ in each pair of ways'

eco-bench-walk-bad: $(ECO_DESIGN)
	$(call eco_bad_copy,$(ECO_BAD_CASES)/walk,$(WALK_TEXT),$(WALK_MUTATED))
	bash $(ECO_PROJECT)/scripts/eco_bad_case.sh $(ECO_BAD_CASES)/walk/src $(ECO_BAD_CASES)/walk/run flush \
	  'STATUS bit 0 still set 720 cycles after a flush'

# CM_RETRY CARRY
# The bench's run +test=retry_carry takes CM_RETRY past 65,535 with about 66,000 retransmissions of
# one REQ, about 560,000 core cycles, so it runs outside the sign-off bench.
ECO_RETRY := $(ECO_BUILD)/retry_carry
ECO_RETRY_BAD := $(ECO_BUILD)/retry_carry_bad

.PHONY: eco-bench-retry-carry eco-bench-retry-carry-bad

eco-bench-retry-carry: $(ECO_DESIGN)
	CARRY_JOBS=$(CARRY_JOBS) bash $(ECO_PROJECT)/scripts/eco_carry.sh $(ECO_SRC) $(ECO_RETRY) retry_carry

# A copy whose CM_RETRY never sets its carry flag must fail at the first read after the carry.
eco-bench-retry-carry-bad: $(ECO_DESIGN)
	rm -rf $(ECO_RETRY_BAD)
	mkdir -p $(ECO_RETRY_BAD)
	cp -r $(ECO_SRC) $(ECO_RETRY_BAD)/src
	patch -p1 --no-backup-if-mismatch -d $(ECO_RETRY_BAD)/src < $(ECO_PROJECT)/tests/cases/retry_no_carry.patch
	! CARRY_JOBS=$(CARRY_JOBS) bash $(ECO_PROJECT)/scripts/eco_carry.sh $(ECO_RETRY_BAD)/src $(ECO_RETRY_BAD)/run retry_carry
	grep '^ERROR .*register 19 after the carry of CM_RETRY reads 0,' $(ECO_RETRY_BAD)/run/run.log

# CELLS OF THE ECO
$(ECO_CONES): $(ECO_NETLIST) $(NETLIST) $(ECO_PROJECT)/scripts/eco_cones.py
	python3 $(ECO_PROJECT)/scripts/eco_cones.py $(NETLIST) $(ECO_NETLIST) $@

# SIGN-OFF OF THE ECO
# The ECO's own configuration on its database, then the project's checks on that database with every
# path of release 1.0's checks pointed at the ECO's. Their results go under build/eco1.
ECO_SIGNOFF := build/signoff/eco1
ECO_VIEWS := $(ECO_BUILD)/views
ECO_ON_DATABASE = $(MAKE) --no-print-directory FINAL_DEF=$(ECO_FINAL_DEF) FINAL_GDS=$(ECO_FINAL_GDS) \
  NETLIST_FINAL=$(ECO_FINAL_DIR)/flow_stitcher.v GATE_BUILD=$(ECO_BUILD)/gate_checks \
  VIEWS_DIR=$(ECO_VIEWS) VIEWS_WORK=$(ECO_BUILD)/views_work \
  LANE_DEF=$(ECO_FINAL_DEF) LANE_PARASITICS=$(ECO_PROJECT)/$(ECO_SIGNOFF)/parasitics LANE_BUILD=$(ECO_BUILD)/lane_margins \
  PATHS_DEF=$(ECO_FINAL_DEF) PATHS_PARASITICS=$(ECO_PROJECT)/$(ECO_SIGNOFF)/parasitics PATHS_BUILD=$(ECO_BUILD)/path_classes

.PHONY: eco-signoff-run eco-check-final-layout eco-check-clock-trees eco-check-scan-shift eco-check-four-state \
  eco-views eco-check-views eco-lane-margins eco-path-classes eco-picture

eco-signoff-run: $(ECO_FINAL_DEF) $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)

eco-check-final-layout eco-check-clock-trees eco-check-scan-shift eco-check-four-state eco-views eco-check-views \
  eco-lane-margins eco-path-classes:
	test -s $(ECO_FINAL_DEF)
	$(ECO_ON_DATABASE) $(patsubst eco-%,%,$@)

# The placement view of the released database, as the README shows it, written under build/eco1.
eco-picture:
	test -s $(ECO_FINAL_DEF)
	$(ECO_ON_DATABASE) readme-picture README_PICTURE=$(ECO_BUILD)/placement.png
