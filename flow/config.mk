# ORFS configuration of hubnerite, read by flow/flow.mk as DESIGN_CONFIG

export DESIGN_NAME = hubnerite
export DESIGN_NICKNAME = hubnerite
export PLATFORM = asap7

HUB_ROOT ?= .
HUB_DESIGN_ROOT ?= $(HUB_ROOT)
export HUB_FLOW_DIR := $(HUB_ROOT)/flow

# Design sources
export VERILOG_FILES = $(addprefix $(HUB_DESIGN_ROOT)/,$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(HUB_DESIGN_ROOT)/design.json))
export SDC_FILE = $(HUB_ROOT)/constraints/flow.sdc

# ORFS clears SDC_FILE after synthesis, and the later stages read the flow SDC again.
export HUB_SDC_FILE = $(SDC_FILE)

# Macros
# The seven SRAMs are black boxes in synthesis, since their Liberty views are read first.
HUB_MACROS = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
HUB_PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(foreach macro,$(HUB_MACROS),$(HUB_PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(HUB_MACROS),$(HUB_PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Synthesis maps at the slow corner alone. Every later stage times and repairs at the slow and
# the fast corner, with the macros' typical-only views in both.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export CORNERS = slow fast

# Synthesis
# Flat, at the slow corner. Without the kit's adder map and Yosys's own ABC pass the
# arithmetic maps for speed, and LVT comes first so that flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(HUB_FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
export HUB_UTILIZATION = 0.54
export HUB_ASPECT = 1.6
export HUB_NOTCH_WIDTH = 0.35
export HUB_NOTCH_HEIGHT = 0.40
export HUB_CORE_MARGIN = 2.16
# The fixed outline (specification, section RTL freeze), derived once from the utilization above
export HUB_DIE_WIDTH = 221.94
export HUB_DIE_HEIGHT = 138.78
export PRE_FLOORPLAN_TCL = $(HUB_FLOW_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(HUB_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(HUB_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(HUB_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The pins are placed by edge during the floorplan. Set as FOOTPRINT_TCL, the script also
# keeps ORFS from running its own pin placer later.
export FOOTPRINT_TCL = $(HUB_FLOW_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(HUB_FLOW_DIR)/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(HUB_FLOW_DIR)/global_place_post.tcl
export PRE_RESIZE_TCL = $(HUB_FLOW_DIR)/timing.tcl
export POST_RESIZE_TCL = $(HUB_FLOW_DIR)/connect.tcl
export PRE_DETAIL_PLACE_TCL = $(HUB_FLOW_DIR)/timing.tcl
export POST_DETAIL_PLACE_TCL = $(HUB_FLOW_DIR)/detail_place_post.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# The tree is built in clock_tree.tcl. Timing repair after the tree runs in clock_tree_post.tcl,
# once the port budgets have been measured against the built tree.
export PRE_CTS_TCL = $(HUB_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(HUB_FLOW_DIR)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Slew is repaired 20% inside the Liberty limits, since the scan enable's tree came out up to
# 74 ps over the 320 ps limit at SS once routed.
export SLEW_MARGIN = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(HUB_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HUB_FLOW_DIR)/global_route_post.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(HUB_FLOW_DIR)/final_report.tcl
