# SPARE CELLS: ECO 2
# Spare groups on release 1.1's routed database. The places come from the DEF, the DRC windows that
# no draw of release 1.1's GDS reached, and the LEF sizes of the cells.
ECO2_BUILD := $(ECO_PROJECT)/build/eco2
ECO2_SITES := $(ECO2_BUILD)/spare_sites.tcl
ECO2_UNREACHED := $(ECO_PROJECT)/eco/unreached_windows.txt
ECO2_FINAL_DIR := $(ECO2_BUILD)/final
ECO2_FINAL_DEF := $(ECO2_FINAL_DIR)/flow_stitcher.def
ECO2_FINAL_GDS := $(ECO2_FINAL_DIR)/flow_stitcher.gds
ECO2_CONFIG := signoff/flow_stitcher_eco2.toml
ECO2_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)

$(ECO2_SITES): $(ECO_FINAL_DEF) $(ECO2_UNREACHED) $(ECO_PROJECT)/scripts/spare_sites.py
	mkdir -p $(ECO2_BUILD)
	$(PYTHON_EXE) $(ECO_PROJECT)/scripts/spare_sites.py $(ECO_FINAL_DEF) $(ECO2_UNREACHED) $@ $(ECO2_LEFS)

# SIGN-OFF OF ECO 2
# The configuration of ECO 2 on its database, then the project's checks with every path pointed at it.
ECO2_SIGNOFF := build/signoff/eco2
ECO2_VIEWS := $(ECO2_BUILD)/views
ECO2_ON_DATABASE = $(MAKE) --no-print-directory FINAL_DEF=$(ECO2_FINAL_DEF) FINAL_GDS=$(ECO2_FINAL_GDS) \
  NETLIST_FINAL=$(ECO2_FINAL_DIR)/flow_stitcher.v GATE_BUILD=$(ECO2_BUILD)/gate_checks \
  VIEWS_DIR=$(ECO2_VIEWS) VIEWS_WORK=$(ECO2_BUILD)/views_work \
  LANE_DEF=$(ECO2_FINAL_DEF) LANE_PARASITICS=$(ECO_PROJECT)/$(ECO2_SIGNOFF)/parasitics LANE_BUILD=$(ECO2_BUILD)/lane_margins \
  PATHS_DEF=$(ECO2_FINAL_DEF) PATHS_PARASITICS=$(ECO_PROJECT)/$(ECO2_SIGNOFF)/parasitics PATHS_BUILD=$(ECO2_BUILD)/path_classes \
  SPARES_DEF=$(ECO2_FINAL_DEF) SPARES_OUT=$(ECO2_BUILD)/spares

.PHONY: eco2-sites eco2-signoff-run eco2-check-final-layout eco2-check-clock-trees eco2-check-scan-shift \
  eco2-check-four-state eco2-views eco2-check-views eco2-lane-margins eco2-path-classes eco2-picture eco2-check-spares \
  eco2-spare-table

eco2-sites: $(ECO2_SITES)

eco2-signoff-run: $(ECO2_FINAL_DEF) $(ECO_DESIGN)
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF)

eco2-check-final-layout eco2-check-clock-trees eco2-check-scan-shift eco2-check-four-state eco2-views eco2-check-views \
  eco2-lane-margins eco2-path-classes eco2-check-spares eco2-spare-table:
	test -s $(ECO2_FINAL_DEF)
	$(ECO2_ON_DATABASE) $(patsubst eco2-%,%,$@)

eco2-picture:
	test -s $(ECO2_FINAL_DEF)
	$(ECO2_ON_DATABASE) readme-picture README_PICTURE=$(ECO2_BUILD)/placement.png

# The committed table of groups must match the database that make rebuilds.
.PHONY: eco2-spare-table-check
eco2-spare-table-check:
	test -s $(ECO2_FINAL_DEF)
	$(ECO2_ON_DATABASE) spare-table SPARE_TABLE=$(ECO2_BUILD)/spare_groups.rst
	diff $(ECO2_BUILD)/spare_groups.rst $(ECO_PROJECT)/doc/spare_groups.rst && echo "doc/spare_groups.rst matches the ECO 2 database"

# The lock and design checks of ECO 2's configuration, which need no layout.
.PHONY: eco2-lock
eco2-lock: $(ECO_DESIGN)
	signoff run $(ECO2_CONFIG) --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/eco2_lock
