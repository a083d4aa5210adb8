# FUNCTIONAL ECO 1 WITH THE TEAM'S TOOLS
# Synthesis of the patched copy, and the ECO stage on release 1.0's routed database in a flow
# variant of its own beside it. The variables come from eco/eco.mk.

.PHONY: eco-synth eco-layout equivalence-eco

$(ECO_BUILD)/synth.inputs: $(ECO_BUILD)/source.inputs $(FUNC_SDC) $(TOOLS_DIR)/synth.tcl
	$(content_stamp)

$(ECO_NETLIST): $(ECO_BUILD)/synth.inputs | $(ECO_DESIGN)
	rm -rf $(ECO_BUILD)/synth
	mkdir -p $(ECO_BUILD)/synth
	cd $(TOOLS_PROJECT) && FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) gatesyn $(TOOLS_DIR)/synth.tcl $(ECO_BUILD)/synth $(FUNC_SDC) \
	  $(ECO_RTL_FILES) > $(ECO_BUILD)/synth/synth.log 2>&1 || (tail -30 $(ECO_BUILD)/synth/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(ECO_BUILD)/synth/synth.log

eco-synth: $(ECO_NETLIST)

# ECO STAGE
# The ECO script edits a copy of release 1.0's final database and writes 6_1_fill.odb of the eco1
# variant. The flow's final report and GDS merge then run on it as on any other variant.
ECO_ORFS_RESULTS := $(ORFS_DIR)/results/asap7/flow_stitcher/eco1
ORFS_ECO = $(MAKE) -C $(ORFS_DIR) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOOLS_PROJECT)/flow/config.mk \
  WORK_HOME=$(ORFS_DIR) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(FUNC_SDC) FLOW_VARIANT=eco1

$(ECO_BUILD)/layout.inputs: $(FINAL_DEF) $(ECO_CONES) $(TOOLS_PROJECT)/flow/eco_counters.tcl $(FLOW_INPUTS)
	$(content_stamp)

$(ECO_FINAL_DEF): $(ECO_BUILD)/layout.inputs
	rm -rf $(ECO_ORFS_RESULTS) $(ORFS_DIR)/logs/asap7/flow_stitcher/eco1 $(ORFS_DIR)/reports/asap7/flow_stitcher/eco1 \
	  $(ORFS_DIR)/objects/asap7/flow_stitcher/eco1 $(ECO_FINAL_DIR)
	mkdir -p $(ECO_ORFS_RESULTS)
	cp $(ORFS_RESULTS)/6_final.odb $(ECO_ORFS_RESULTS)/6_0_start.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_ORFS_RESULTS)/6_0_start.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(TOOLS_PROJECT)/flow/eco_counters.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_CONES=$(ECO_CONES) \
	  > $(ECO_BUILD)/eco.log 2>&1
	grep -E '^eco_counters.tcl:' $(ECO_BUILD)/eco.log
	test -s $(ECO_ORFS_RESULTS)/6_1_fill.odb || (tail -20 $(ECO_BUILD)/eco.log; exit 1)
	cp $(ECO_ORFS_RESULTS)/6_1_fill.sdc $(ECO_ORFS_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds > $(ECO_BUILD)/final.log 2>&1 || (tail -20 $(ECO_BUILD)/final.log; exit 1)
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_ORFS_RESULTS)/6_final.gds $(ECO_FINAL_GDS)
	cp $(ECO_ORFS_RESULTS)/6_final.v $(ECO_FINAL_DIR)/flow_stitcher.v
	cp $(ECO_ORFS_RESULTS)/6_final.def $(ECO_FINAL_DEF)

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF)

eco-layout: $(ECO_FINAL_DEF)

# EQUIVALENCE OF THE ECO
# The ECO's final netlist against the patched RTL, in functional mode as for the placed netlist. The
# sign-off command proves it against the resynthesized patched netlist; this is the quicker check
# against the RTL itself.
ECO_EQ_DIR := $(ECO_BUILD)/eqcheck

equivalence-eco: $(ECO_FINAL_DEF)
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in
	cd $(TOOLS_PROJECT) && gatesyn ref --top flow_stitcher $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	  -o $(ECO_EQ_DIR)/in/ref.v $(ECO_RTL_FILES)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1); \
	  text = re.sub(r"\boutput\s+\[12:0\]\s+scan_out\s*;", "wire [12:0] scan_out;", text); \
	  open(sys.argv[2], "w").write(text)' $(ECO_FINAL_DIR)/flow_stitcher.v $(ECO_EQ_DIR)/in/net.v
	$(call eqcheck_job,$(ECO_EQ_DIR),"constants: {scan_en: 0}" "ignored_cells: ['TAPCELL_ASAP7_75t_L']")

# SPARE CELLS: ECO 2 WITH THE TEAM'S TOOLS
# The spare stage edits a copy of release 1.1's final database in a flow variant of its own, eco2,
# which the flow's final report and GDS merge then finish.
ECO2_ORFS_RESULTS := $(ORFS_DIR)/results/asap7/flow_stitcher/eco2
ORFS_ECO2 = $(MAKE) -C $(ORFS_DIR) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOOLS_PROJECT)/flow/config.mk \
  WORK_HOME=$(ORFS_DIR) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(FUNC_SDC) FLOW_VARIANT=eco2

.PHONY: eco2-layout equivalence-eco2

$(ECO2_BUILD)/layout.inputs: $(ECO_FINAL_DEF) $(ECO2_SITES) $(ECO2_UNREACHED) $(TOOLS_PROJECT)/flow/eco_spares.tcl $(FLOW_INPUTS)
	$(content_stamp)

$(ECO2_FINAL_DEF): $(ECO2_BUILD)/layout.inputs
	rm -rf $(ECO2_ORFS_RESULTS) $(ORFS_DIR)/logs/asap7/flow_stitcher/eco2 $(ORFS_DIR)/reports/asap7/flow_stitcher/eco2 \
	  $(ORFS_DIR)/objects/asap7/flow_stitcher/eco2 $(ECO2_FINAL_DIR)
	mkdir -p $(ECO2_ORFS_RESULTS)
	cp $(ECO_ORFS_RESULTS)/6_final.odb $(ECO2_ORFS_RESULTS)/6_0_start.odb
	cp $(ECO_ORFS_RESULTS)/6_final.sdc $(ECO2_ORFS_RESULTS)/6_0_start.sdc
	$(ORFS_ECO2) run RUN_SCRIPT=$(TOOLS_PROJECT)/flow/eco_spares.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_SPARE_SITES=$(ECO2_SITES) \
	  ECO_UNREACHED_WINDOWS=$(ECO2_UNREACHED) > $(ECO2_BUILD)/eco.log 2>&1
	grep -E '^eco_spares.tcl:' $(ECO2_BUILD)/eco.log
	test -s $(ECO2_ORFS_RESULTS)/6_1_fill.odb || (tail -20 $(ECO2_BUILD)/eco.log; exit 1)
	cp $(ECO2_ORFS_RESULTS)/6_1_fill.sdc $(ECO2_ORFS_RESULTS)/6_final.sdc
	$(ORFS_ECO2) do-6_report do-gds > $(ECO2_BUILD)/final.log 2>&1 || (tail -20 $(ECO2_BUILD)/final.log; exit 1)
	mkdir -p $(ECO2_FINAL_DIR)
	cp $(ECO2_ORFS_RESULTS)/6_final.gds $(ECO2_FINAL_GDS)
	cp $(ECO2_ORFS_RESULTS)/6_final.v $(ECO2_FINAL_DIR)/flow_stitcher.v
	cp $(ECO2_ORFS_RESULTS)/6_final.def $(ECO2_FINAL_DEF)

$(ECO2_FINAL_GDS): $(ECO2_FINAL_DEF)

eco2-layout: $(ECO2_FINAL_DEF)

# EQUIVALENCE OF ECO 2
# The spares drive nothing, so the ECO 2 netlist must equal the same patched RTL as ECO 1's.
ECO2_EQ_DIR := $(ECO2_BUILD)/eqcheck

equivalence-eco2: $(ECO2_FINAL_DEF)
	rm -rf $(ECO2_EQ_DIR)
	mkdir -p $(ECO2_EQ_DIR)/in
	cd $(TOOLS_PROJECT) && gatesyn ref --top flow_stitcher $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	  -o $(ECO2_EQ_DIR)/in/ref.v $(ECO_RTL_FILES)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1); \
	  text = re.sub(r"\boutput\s+\[12:0\]\s+scan_out\s*;", "wire [12:0] scan_out;", text); \
	  open(sys.argv[2], "w").write(text)' $(ECO2_FINAL_DIR)/flow_stitcher.v $(ECO2_EQ_DIR)/in/net.v
	$(call eqcheck_job,$(ECO2_EQ_DIR),"constants: {scan_en: 0}" "ignored_cells: ['TAPCELL_ASAP7_75t_L']")

# METAL-ONLY ECO 3 WITH THE TEAM'S TOOLS
# Synthesis of ECO 3's patched copy, which the sign-off's equivalence takes as its reference, and the
# ECO stage on a copy of release 1.2's final database in a flow variant of its own, eco3. The flow's
# final report and GDS merge then finish it.
ECO3_ORFS_RESULTS := $(ORFS_DIR)/results/asap7/flow_stitcher/eco3
ORFS_ECO3 = $(MAKE) -C $(ORFS_DIR) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOOLS_PROJECT)/flow/config.mk \
  WORK_HOME=$(ORFS_DIR) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(FUNC_SDC) FLOW_VARIANT=eco3

.PHONY: eco3-synth eco3-layout equivalence-eco3

$(ECO3_BUILD)/synth.inputs: $(ECO3_BUILD)/source.inputs $(FUNC_SDC) $(TOOLS_DIR)/synth.tcl
	$(content_stamp)

$(ECO3_NETLIST): $(ECO3_BUILD)/synth.inputs | $(ECO3_DESIGN)
	rm -rf $(ECO3_BUILD)/synth
	mkdir -p $(ECO3_BUILD)/synth
	cd $(TOOLS_PROJECT) && FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) gatesyn $(TOOLS_DIR)/synth.tcl $(ECO3_BUILD)/synth $(FUNC_SDC) \
	  $(ECO3_RTL_FILES) > $(ECO3_BUILD)/synth/synth.log 2>&1 || (tail -30 $(ECO3_BUILD)/synth/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(ECO3_BUILD)/synth/synth.log

eco3-synth: $(ECO3_NETLIST)

$(ECO3_BUILD)/layout.inputs: $(ECO2_FINAL_DEF) $(TOOLS_PROJECT)/flow/eco_sequence.tcl $(FLOW_INPUTS)
	$(content_stamp)

$(ECO3_FINAL_DEF): $(ECO3_BUILD)/layout.inputs
	rm -rf $(ECO3_ORFS_RESULTS) $(ORFS_DIR)/logs/asap7/flow_stitcher/eco3 $(ORFS_DIR)/reports/asap7/flow_stitcher/eco3 \
	  $(ORFS_DIR)/objects/asap7/flow_stitcher/eco3 $(ECO3_FINAL_DIR)
	mkdir -p $(ECO3_ORFS_RESULTS)
	cp $(ECO2_ORFS_RESULTS)/6_final.odb $(ECO3_ORFS_RESULTS)/6_0_start.odb
	cp $(ECO2_ORFS_RESULTS)/6_final.sdc $(ECO3_ORFS_RESULTS)/6_0_start.sdc
	$(ORFS_ECO3) run RUN_SCRIPT=$(TOOLS_PROJECT)/flow/eco_sequence.tcl RUN_LOG_NAME_STEM=6_0_eco > $(ECO3_BUILD)/eco.log 2>&1
	grep -E '^eco_sequence.tcl:' $(ECO3_BUILD)/eco.log
	test -s $(ECO3_ORFS_RESULTS)/6_1_fill.odb || (tail -20 $(ECO3_BUILD)/eco.log; exit 1)
	cp $(ECO3_ORFS_RESULTS)/6_1_fill.sdc $(ECO3_ORFS_RESULTS)/6_final.sdc
	$(ORFS_ECO3) do-6_report do-gds > $(ECO3_BUILD)/final.log 2>&1 || (tail -20 $(ECO3_BUILD)/final.log; exit 1)
	mkdir -p $(ECO3_FINAL_DIR)
	cp $(ECO3_ORFS_RESULTS)/6_final.gds $(ECO3_FINAL_GDS)
	cp $(ECO3_ORFS_RESULTS)/6_final.v $(ECO3_FINAL_DIR)/flow_stitcher.v
	cp $(ECO3_ORFS_RESULTS)/6_final.def $(ECO3_FINAL_DEF)

$(ECO3_FINAL_GDS): $(ECO3_FINAL_DEF)

eco3-layout: $(ECO3_FINAL_DEF)

# A trial of the ECO stage that stops after global routing, with the database and the reports of the
# new endpoints in the eco3 variant's folders.
.PHONY: eco3-trial
eco3-trial:
	rm -rf $(ECO3_ORFS_RESULTS) $(ORFS_DIR)/logs/asap7/flow_stitcher/eco3 $(ORFS_DIR)/reports/asap7/flow_stitcher/eco3
	mkdir -p $(ECO3_ORFS_RESULTS) $(ECO3_BUILD)
	cp $(ECO2_ORFS_RESULTS)/6_final.odb $(ECO3_ORFS_RESULTS)/6_0_start.odb
	cp $(ECO2_ORFS_RESULTS)/6_final.sdc $(ECO3_ORFS_RESULTS)/6_0_start.sdc
	$(ORFS_ECO3) run RUN_SCRIPT=$(TOOLS_PROJECT)/flow/eco_sequence.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_STOP_AT_GLOBAL_ROUTE=1 \
	  > $(ECO3_BUILD)/trial.log 2>&1 || (tail -20 $(ECO3_BUILD)/trial.log; exit 1)
	grep -E '^eco_sequence.tcl:' $(ECO3_BUILD)/trial.log

# EQUIVALENCE OF ECO 3
# The ECO 3 netlist against ECO 3's patched RTL, in functional mode.
ECO3_EQ_DIR := $(ECO3_BUILD)/eqcheck

equivalence-eco3: $(ECO3_FINAL_DEF)
	rm -rf $(ECO3_EQ_DIR)
	mkdir -p $(ECO3_EQ_DIR)/in
	cd $(TOOLS_PROJECT) && gatesyn ref --top flow_stitcher $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	  -o $(ECO3_EQ_DIR)/in/ref.v $(ECO3_RTL_FILES)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1); \
	  text = re.sub(r"\boutput\s+\[12:0\]\s+scan_out\s*;", "wire [12:0] scan_out;", text); \
	  open(sys.argv[2], "w").write(text)' $(ECO3_FINAL_DIR)/flow_stitcher.v $(ECO3_EQ_DIR)/in/net.v
	$(call eqcheck_job,$(ECO3_EQ_DIR),"constants: {scan_en: 0}" "ignored_cells: ['TAPCELL_ASAP7_75t_L']")
