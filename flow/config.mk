export DESIGN_NAME = chiemsee_pau
export PLATFORM = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# design sources
export VERILOG_FILES = $(filter-out rtl/models/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
export VERILOG_INCLUDE_DIRS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))')
export SDC_FILE = $(FLOW_DIR)/constraints/chiemsee_pau_func.sdc

# memory macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layer_rc.tcl

# synthesis
include $(FLOW_DIR)/synthesis.mk

# scan
# The flow leaves scan_en and scan_in free in the constraints, so that shift paths
# are buffered and get hold repair.
export FLOW_SCAN_TIMING = 1
export SCAN_CHAINS_FILE = $(RESULTS_DIR)/scan_chains.txt

# floorplan
export FLOORPLAN_UTILIZATION = 54
export FLOORPLAN_ASPECT = 1.2
export FLOORPLAN_MARGIN = 1.08
export KEEPOUT_SIZE = 15
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_size.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_placement.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/check_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/place_fanout.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/check_supplies.tcl

# clock tree
# the tree is built of BUFx12 over the M5 wires that layer_rc.tcl estimates.
# its timing repair waits for POST_CTS_TCL, which reads the SDC again so that
# the port budgets count from the built tree.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_post.tcl
export CLOCK_TREE_SDC_FILE = $(SDC_FILE)

# repair margins, in ps like the SDC
# setup keeps 10 ps of the up to 25 ps by which the flow's last slack and
# sign-off's have differed, since routed wires tend to give some back. hold
# keeps 1 ps at the tree and route stages. a scan link between flops on one
# leaf has about 3 ps of hold slack, so in run 012 a margin of 5 ps put 9,601
# hold buffers in, most of them on such links. the few links across gated
# branches that the estimate reads too well are left to the ECO round, which
# times the extracted wires as sign-off does.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 1

# slew and capacitance are repaired to 80 % of the limits. in run 011 nets that
# the flow had within 320 ps read up to 369 ps once extracted (15 % more)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
# detailed routing stops after eleven iterations (0 to 10) so that a build ends
# in hours. in run 010 the first iteration took about 80 minutes and left
# 18,699 violations, the fifth left 8, and iterations after the fourth took
# about 2 minutes each; what is left stands as router violations for sign-off
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_post.tcl
export DETAILED_ROUTE_END_ITERATION = 10
# the route stage's arguments as the flow gives them, with a marker report after
# every iteration, so that the first iteration's markers can be read by place
# and kind (the flow's default writes every fifth)
export DETAILED_ROUTE_ARGS = -droute_end_iter 10 -verbose 1 -drc_report_iter_step 1

# the ECO rounds on the routed block keep their aims in flow/scripts/eco.tcl
