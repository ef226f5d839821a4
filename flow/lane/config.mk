export DESIGN_NAME = lane
export DESIGN_NICKNAME = lane
export PLATFORM = sky130hd

# SOURCES
include flow/lane/sources.mk
export VERILOG_FILES = $(LANE_SOURCES)
export SDC_FILE = constraints/lane.sdc
# The flow reads the constraints with the scan enable free (see the SDC).
export SCAN_EN_FREE = 1

# CORNERS
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# SYNTHESIS
# Adders are left to Yosys's carry-lookahead mapping, without the kit's adder
# map, whose ripple chains of full adders missed the cycle by 2.2 ns in the
# pileup product before placement. The stock ABC script is kept. The
# delay-oriented one (ABC_AREA, -noabc) doubled the cells.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ADDER_MAP_FILE =

# FLOORPLAN
# Outline per tree count, 2:1 and 50% full with scan flops and taps, from the
# trial synthesis: die width and height, then the core's upper corner. The
# core keeps 5.52 um (12 sites) and 5.44 um (2 rows) from the die edges.
LANE_TREES := $(shell sed -n 's/^ *localparam int TREES = \([0-9]*\);.*/\1/p' rtl/classifier_pkg.sv)
LANE_OUTLINE_6  = 1084.68 549.44 1079.16 544.00
LANE_OUTLINE_7  = 1160.58 584.80 1155.06 579.36
LANE_OUTLINE_8  = 1237.40 625.60 1231.88 620.16
LANE_OUTLINE_9  = 1292.60 652.80 1287.08 647.36
LANE_OUTLINE_10 = 1351.02 682.72 1345.50 677.28
LANE_OUTLINE = $(LANE_OUTLINE_$(LANE_TREES))
export DIE_AREA = 0 0 $(word 1,$(LANE_OUTLINE)) $(word 2,$(LANE_OUTLINE))
export CORE_AREA = 5.52 5.44 $(word 3,$(LANE_OUTLINE)) $(word 4,$(LANE_OUTLINE))
export FOOTPRINT_TCL = flow/lane/pins.tcl
export PDN_TCL = flow/lane/pdn.tcl
export POST_FLOORPLAN_TCL = flow/lib/scan_insert.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# PLACEMENT
export PLACE_DENSITY = 0.60
# buffer_ports otherwise picked a clock delay cell (clkdlybuf4s15) for ports.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export SKIP_REPORT_METRICS = 1
export SCAN_CHAINS = 0 clk 1 clk
export POST_GLOBAL_PLACE_TCL = flow/lane/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = flow/lib/tie_padding.tcl

# CLOCK TREE
# The tree's own timing repair is replaced by the hook, which reads the
# constraints again so that the port budgets follow the built tree.
export PRE_CTS_TCL = flow/lib/tie_padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/lib/post_cts.tcl
export LEVEL_SDC_FILE = constraints/lane.sdc
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.05

# ROUTING
# Repair after global routing reroutes every changed net in the maze router,
# and took 4 minutes over the first 8,000 of 22,000 nets. It is skipped: the
# Makefile repairs slew and capacitance with wide margins on the tree's
# database before the route (flow/lane/pre_route_repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = flow/lib/pre_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/lib/antenna_repair.tcl
