export FLOW_DIR := $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# DESIGN
export DESIGN_NAME = flow_stitcher
export DESIGN_NICKNAME = flow_stitcher
export PLATFORM = asap7
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export NUM_CORES = 8

# Scan flops come in after the floorplan, so scan_en stays free in the layout's constraints and the
# shift paths get hold repair. Sign-off holds it by case analysis in each mode.
export FLOW_SCAN_FREE = 1

# LIBRARIES
# The slow corner (SS, 0.63 V, 100 C). The flow takes its taps, ties and fill from the first threshold.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# FLOORPLAN
# The outline is a 3:2 die at 52% utilization of cells and macros over the core. The first full
# synthesis gave 44,037 cells of 6,655.2 um2 (FLOORPLAN_CELL_AREA), and the macros take 12,640.32 um2
# (8 x 16.72 x 84 and 2 x 16.72 x 42). The die is 0.81 j by 0.54 j um, so that both sides fall on the
# site and row grids, with a core margin of 2.16 um (8 rows) all round. j = 298 comes nearest to 52%.
export FLOORPLAN_CELL_AREA = 6655.2
export DIE_AREA = 0 0 241.38 160.92
export CORE_AREA = 2.16 2.16 239.22 158.76
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_check.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_check.tcl

# PLACEMENT
export PLACE_DENSITY = 0.65
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/bands.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_done.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
