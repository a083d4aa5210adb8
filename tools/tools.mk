TOOLS_DIR := $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))
TOOLS_PROJECT := $(patsubst %/,%,$(dir $(TOOLS_DIR)))
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
export SIMULATE := $(TOOLS_DIR)/simulate.sh
export SIMULATE_GATE := $(TOOLS_DIR)/simulate_gate.sh

FLOW_BUILD ?= $(TOOLS_PROJECT)/build/flow
RTL_FILES ?= $(addprefix $(TOOLS_PROJECT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOOLS_PROJECT)/design.json"))["files"]))'))
FUNC_SDC ?= $(TOOLS_PROJECT)/constraints/func.sdc
SYNTH_DIR := $(FLOW_BUILD)/synth
NETLIST := $(SYNTH_DIR)/flow_stitcher.v
ORFS_DIR := $(FLOW_BUILD)/orfs
PLACED_DEF := $(ORFS_DIR)/results/asap7/flow_stitcher/base/3_3_place_gp.def
PLACED_NETLIST := $(ORFS_DIR)/results/asap7/flow_stitcher/base/3_3_place_gp.v

.PHONY: synth place layout layout-from equivalence equivalence-placed equivalence-final

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates, so a fresh checkout beside
# an old build folder redoes nothing. A stamp holds the hash of its inputs and is rewritten only when
# that hash changes; make then sees no newer prerequisite.
define content_stamp
	@mkdir -p $(dir $@)
	@cat $^ | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

# SYNTHESIS
synth: $(NETLIST)

$(FLOW_BUILD)/synth.inputs: $(RTL_FILES) $(FUNC_SDC) $(TOOLS_DIR)/synth.tcl
	$(content_stamp)

$(NETLIST): $(FLOW_BUILD)/synth.inputs
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	cd $(TOOLS_PROJECT) && FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) gatesyn $(TOOLS_DIR)/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# LAYOUT TO GLOBAL PLACEMENT
# The flow stops after global placement. Its hooks stop it on an illegal macro, a loose supply pin or
# an unconstrained endpoint, and write the placed DEF and netlist for the open tools and eqcheck.
place: $(PLACED_DEF)

# The flow's settings, the hooks that they name and the scripts that those source.
FLOW_INPUTS := $(TOOLS_PROJECT)/flow/config.mk \
  $(addprefix $(TOOLS_PROJECT)/flow/,$(sort $(shell grep -o 'FLOW_DIR./[a-z_]*[.]tcl' $(TOOLS_PROJECT)/flow/config.mk | cut -d/ -f2))) \
  $(TOOLS_PROJECT)/flow/pin_order.tcl $(TOOLS_PROJECT)/flow/scan_stitch.tcl $(TOOLS_PROJECT)/flow/scan_util.tcl \
  $(TOOLS_PROJECT)/flow/hold_groups.tcl

$(FLOW_BUILD)/place.inputs: $(NETLIST) $(FLOW_INPUTS) $(TOOLS_PROJECT)/scripts/check_floorplan.tcl $(FUNC_SDC)
	$(content_stamp)

$(PLACED_DEF): $(FLOW_BUILD)/place.inputs
	rm -rf $(ORFS_DIR)
	mkdir -p $(ORFS_DIR)
	$(MAKE) -C $(ORFS_DIR) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOOLS_PROJECT)/flow/config.mk \
	  WORK_HOME=$(ORFS_DIR) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(THREADS) \
	  SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(FUNC_SDC) 3_3_place_gp
	test -s $@

$(PLACED_NETLIST): $(PLACED_DEF)

# LAYOUT TO GDS
# The same flow goes on from global placement through the clock trees, repair at both corners, global
# and detailed routing. The spare stage then adds the spare groups to the routed database and routes
# their tie nets (5_3_spares.odb), and places the fill cells (5_3_fillcell.odb), after which the flow
# runs its final report. Each stage leaves its database in the results folder. The final DEF, GDS
# and netlist are copied to $(FLOW_BUILD)/final for sign-off, which cannot read the place and route
# tool's own database.
ORFS_RESULTS := $(ORFS_DIR)/results/asap7/flow_stitcher/base
FINAL_DIR := $(FLOW_BUILD)/final
FINAL_DEF := $(FINAL_DIR)/flow_stitcher.def
FINAL_GDS := $(FINAL_DIR)/flow_stitcher.gds
ORFS_LAYOUT = $(MAKE) -C $(ORFS_DIR) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOOLS_PROJECT)/flow/config.mk \
  WORK_HOME=$(ORFS_DIR) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(FUNC_SDC) \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc -o $(ORFS_RESULTS)/3_3_place_gp.odb

# SPARE STAGE
# Both scripts run through the flow's run target, whose environment loads the libraries and the
# constraints. The flow's own fill stage would start again from 5_2_route.odb and drop the spares,
# so the final report is started with 5_3_fillcell.odb taken as given.
SPARES_STAGE_INPUTS := $(TOOLS_PROJECT)/flow/spares.tcl $(TOOLS_PROJECT)/flow/spare_fill.tcl \
  $(TOOLS_PROJECT)/scripts/spare_sites.py

$(FLOW_BUILD)/spares.inputs: $(SPARES_STAGE_INPUTS)
	$(content_stamp)

# The timer of the flow's own stages is put in front, so that its elapsed report lists these two.
ORFS_RUN = $(ORFS_LAYOUT) run OPENROAD_CMD='$$(TIME_CMD) $$(OPENROAD_EXE) -exit $$(OPENROAD_ARGS)'

define spare_stage
	test -s $(ORFS_RESULTS)/5_3_spares.odb || { \
	  $(ORFS_RUN) RUN_SCRIPT=$(TOOLS_PROJECT)/flow/spares.tcl RUN_LOG_NAME_STEM=5_3_spares \
	    > $(FLOW_BUILD)/spares.log 2>&1 || { tail -20 $(FLOW_BUILD)/spares.log; exit 1; }; \
	  grep -E '^spare_sites.py:|^spares.tcl:' $(FLOW_BUILD)/spares.log; \
	  test -s $(ORFS_RESULTS)/5_3_spares.odb; }
	test -s $(ORFS_RESULTS)/5_3_fillcell.odb || { \
	  $(ORFS_RUN) RUN_SCRIPT=$(TOOLS_PROJECT)/flow/spare_fill.tcl RUN_LOG_NAME_STEM=5_3_fillcell \
	    > $(FLOW_BUILD)/spare_fill.log 2>&1 || { tail -20 $(FLOW_BUILD)/spare_fill.log; exit 1; }; \
	  test -s $(ORFS_RESULTS)/5_3_fillcell.odb; }
endef

define finish_layout
	$(ORFS_LAYOUT) $(ORFS_RESULTS)/5_2_route.odb
	$(spare_stage)
	$(ORFS_LAYOUT) -o $(ORFS_RESULTS)/5_3_fillcell.odb finish
	mkdir -p $(FINAL_DIR)
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_DIR)/flow_stitcher.v
	spares=$$(grep -c -E '^ *- spare_[0-9]+_[a-z0-9]+ [A-Za-z0-9]+_ASAP7_75t_L ' $(FINAL_DEF)); \
	  echo "final DEF: $$spares spare cells"; test $$spares -gt 0
	$(ORFS_LAYOUT) elapsed
endef

layout: $(FINAL_DEF)

$(FINAL_DEF): $(PLACED_DEF) $(FLOW_BUILD)/spares.inputs
	cd $(ORFS_RESULTS) && rm -f $(addsuffix *,$(stages_from_spares))
	$(finish_layout)

$(FINAL_GDS): $(FINAL_DEF)

# A restart from one stage on an earlier run, without placing again: make layout-from LAYOUT_FROM=cts
# The results of that stage and all later ones are removed first.
LAYOUT_FROM ?= cts
stages_from_resize := 3_4_ 3_5_ 3_place 4_ 5_ 6_
stages_from_cts := 4_ 5_ 6_
stages_from_grt := 5_ 6_
stages_from_route := 5_2_ 5_3_ 5_route 6_
stages_from_spares := 5_3_ 5_route 6_
stages_from_fill := 5_3_fillcell 5_route 6_
stages_from_final := 6_

layout-from:
	test -n "$(stages_from_$(LAYOUT_FROM))" && test -s $(ORFS_RESULTS)/3_3_place_gp.odb
	cd $(ORFS_RESULTS) && rm -f $(addsuffix *,$(stages_from_$(LAYOUT_FROM)))
	$(finish_layout)

# HAND-OFF VIEWS
# Read from the final DEF and GDS of an earlier make layout, never starting the layout. make place
# clears the flow's results folder, so the views are not taken from 6_final.odb.
# flow_stitcher_func.sdc and flow_stitcher_shift.sdc are constraints/func.sdc and shift.sdc as read
# on the routed block and written out flat, each budget counting from a named register, with the
# mean clock arrivals of every corner in their headers. flow_stitcher_pins.csv is the pin order as
# the final DEF has it.
SHIFT_SDC ?= $(TOOLS_PROJECT)/constraints/shift.sdc
VIEWS_DIR := $(FLOW_BUILD)/views
VIEWS_WORK := $(FLOW_BUILD)/views_work
VIEWS_CORNERS := slow fast typical
VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_SCAN_FREE=0 VIEWS_DEF=$(FINAL_DEF) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)
VIEWS_PNR = $(VIEWS_ENV) laypnr -no_splash -threads $(THREADS) -exit
VIEWS_STA = $(VIEWS_ENV) openroad -no_splash -threads $(THREADS) -exit

.PHONY: views

# The constraints of one mode: $(1) mode, $(2) its SDC. The mean arrivals are taken without
# set_driving_cell, as the timing models are. The SDC and each corner have a session of their own,
# and these run side by side.
# The SDCs and the shift arrivals are taken in openroad. laypnr's timer passes the clock through a
# clock gate whose test enable is held at 1, and OpenSTA's does not. In shift, laypnr chose a FIFO
# entry behind such a gate as the reference pin of each lane's budgets, and OpenSTA, reading that
# SDC on the hand-off netlist, left 200 endpoints behind the lane inputs unconstrained.
define views_constraints
	grep -v set_driving_cell $(2) > $(VIEWS_WORK)/$(1)_views.sdc
	VIEWS_MODE=$(1) VIEWS_SOURCE_SDC=$(2) $(VIEWS_STA) $(TOOLS_PROJECT)/flow/views_sdc.tcl \
	  > $(VIEWS_WORK)/$(1)_sdc.log 2>&1 & sessions=$$!; \
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_MODE=$(1) VIEWS_CORNER=$$corner $(if $(filter func,$(1)),$(VIEWS_PNR),$(VIEWS_STA)) \
	    $(TOOLS_PROJECT)/flow/views_timing.tcl > $(VIEWS_WORK)/$(1)_$$corner.log 2>&1 & sessions="$$sessions $$!"; \
	done; \
	status=0; for session in $$sessions; do wait $$session || status=1; done; \
	for log in sdc $(VIEWS_CORNERS); do \
	  if test $$status -eq 0; then grep '^views:' $(VIEWS_WORK)/$(1)_$$log.log; else tail -5 $(VIEWS_WORK)/$(1)_$$log.log; fi; \
	done; \
	exit $$status
	tclsh $(TOOLS_PROJECT)/flow/handoff_sdc.tcl $(1) $(2) $(VIEWS_WORK)/$(1)_written.sdc $(VIEWS_DIR)/flow_stitcher_$(1).sdc \
	  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/arrival_$(1)_$(corner).txt)
endef

views:
	test -s $(FINAL_DEF) && test -s $(FINAL_GDS)
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	cp $(FINAL_GDS) $(VIEWS_DIR)/flow_stitcher.gds
	$(VIEWS_PNR) $(TOOLS_PROJECT)/flow/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/layout.log; exit 1)
	grep '^views:' $(VIEWS_WORK)/layout.log
	$(call views_constraints,func,$(FUNC_SDC))
	$(call views_constraints,shift,$(SHIFT_SDC))
	ls -l $(VIEWS_DIR)

# EQUIVALENCE
# A netlist against the reference of the RTL, with the fakeram macros as boxes. The reference holds
# an x where record_out reads its store past the last entry, so an x of the golden may take any value.
# eqcheck refuses a path through a symbolic link, so the job runs in the real folder behind build/.
EQ_DIR := $(FLOW_BUILD)/eqcheck
SS_LIBS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
comma := ,
space := $(subst ,, )

# Writes the job and runs it: $(1) folder, $(2) extra lines of the job.
define eqcheck_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'flow_stitcher'" \
	  "verilog_design2_top: 'flow_stitcher'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SS_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "control_rule: off" \
	  "clock: ['core_clk', 'tapa_fclk', 'tapb_fclk', 'ring_clk']" \
	  "reset: {core_rst_n: 0, tapa_rst_n: 0, tapb_rst_n: 0, ring_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 2400" \
	  $(2) > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 eqcheck.log; exit $$status
endef

# The synthesized netlist, with the stages of synthesis as hints.
equivalence: $(NETLIST)
	rm -rf $(EQ_DIR)/synth
	mkdir -p $(EQ_DIR)/synth/in
	cd $(TOOLS_PROJECT) && gatesyn ref --top flow_stitcher $(addprefix --lib ,$(SS_LIBS)) \
	  -o $(EQ_DIR)/synth/in/ref.v $(RTL_FILES)
	cp $(NETLIST) $(EQ_DIR)/synth/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/synth/in/stages
	$(call eqcheck_job,$(EQ_DIR)/synth,"hints: ['in/stages']")

# The last netlist of the layout, chains stitched, in functional mode. scan_out leaves both designs
# and scan_en is held at 0. The tap cells carry no logic.
equivalence-placed: $(PLACED_NETLIST)
	rm -rf $(EQ_DIR)/placed
	mkdir -p $(EQ_DIR)/placed/in
	cd $(TOOLS_PROJECT) && gatesyn ref --top flow_stitcher $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	  -o $(EQ_DIR)/placed/in/ref.v $(RTL_FILES)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1); \
	  text = re.sub(r"\boutput\s+\[12:0\]\s+scan_out\s*;", "wire [12:0] scan_out;", text); \
	  open(sys.argv[2], "w").write(text)' $(PLACED_NETLIST) $(EQ_DIR)/placed/in/net.v
	$(call eqcheck_job,$(EQ_DIR)/placed,"constants: {scan_en: 0}" "ignored_cells: ['TAPCELL_ASAP7_75t_L']")

# The final netlist, chains stitched and spare groups in, in functional mode as for the placed
# netlist. The spares drive nothing, and the tap cells carry no logic. It reads the netlist of an
# earlier make layout and never starts the layout.
equivalence-final:
	test -s $(FINAL_DIR)/flow_stitcher.v
	rm -rf $(EQ_DIR)/final
	mkdir -p $(EQ_DIR)/final/in
	cd $(TOOLS_PROJECT) && gatesyn ref --top flow_stitcher $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	  -o $(EQ_DIR)/final/in/ref.v $(RTL_FILES)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1); \
	  text = re.sub(r"\boutput\s+\[12:0\]\s+scan_out\s*;", "wire [12:0] scan_out;", text); \
	  open(sys.argv[2], "w").write(text)' $(FINAL_DIR)/flow_stitcher.v $(EQ_DIR)/final/in/net.v
	$(call eqcheck_job,$(EQ_DIR)/final,"constants: {scan_en: 0}" "ignored_cells: ['TAPCELL_ASAP7_75t_L']")
