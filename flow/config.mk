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

# Setup is repaired at SS and hold at both SS and FF. The SRAMs have one typical view, which serves
# both corners under the derate of the constraints.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline is a 3:2 die at 52% utilization of cells and macros over the core. The synthesis of the
# frozen RTL gives 45,192 cells of 6,685.4 um2 (FLOORPLAN_CELL_AREA), and the macros take 12,640.32 um2
# (8 x 16.72 x 84 and 2 x 16.72 x 42). The die is 0.81 j by 0.54 j um, so that both sides fall on the
# site and row grids, with a core margin of 2.16 um (8 rows) all round. j = 298 comes nearest to 52%
# (52.06%, against 51.70% at 299 and 52.42% at 297).
export FLOORPLAN_CELL_AREA = 6685.4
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
# Timing-driven placement sizes and buffers virtually only. Kept, its buffering left about 4,200
# cells that the later repair of slew and timing did not need.
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/bands.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_done.tcl

# CLOCK TREES
# The hooks build the lane capture trees and the core trunk by hand and hand the remaining nets to the
# tree builder. The constraints are read again once the tree stands, so that the port budgets count
# from the mean arrival at the registers, and timing is repaired in that hook.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC_FILE = $(SDC_FILE)

# TIMING REPAIR
# The SRAM inputs need about 50 ps of hold at every corner, and the slow-corner extraction still moves
# hold a few ps after routing.
export HOLD_SLACK_MARGIN = 10
# The repair of the floorplan stage keeps no setup margin. The hooks of the tree and of global
# routing raise it to 40 ps (see clock_tree_done.tcl).
export SETUP_SLACK_MARGIN = 0

# ROUTING
# Signals route on M2 to M7 and reach their pins on M1. M8 and M9 carry the supply mesh alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_done.tcl
export ROUTE_SETUP_FLOOR = -50

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
