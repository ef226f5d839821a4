export DESIGN_NAME = classifier
export DESIGN_NICKNAME = classifier
export PLATFORM = sky130hd

# SOURCES
# The lane is a hardened partition. Its RTL is read for its ports only.
include flow/lane/sources.mk
include flow/classifier/sources.mk
export VERILOG_FILES = $(TOP_SOURCES) $(filter-out $(TOP_SOURCES),$(LANE_SOURCES))
export SDC_FILE = constraints/classifier.sdc
# The flow reads the constraints with the scan enable free (see the SDC).
export SCAN_EN_FREE = 1
export SYNTH_BLACKBOXES = lane
export SYNTH_CANONICALIZE_TCL = flow/classifier/blackbox.tcl

# MACRO VIEWS
# The SRAM Liberty copies drop the 0.04 ns addr and wmask transition limit,
# which stops repair_design at the slow corner. The SDC sets the limit instead.
# The SRAM LEF copies give every input an antenna gate area, which the kit's
# LEFs leave out.
SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),build/classifier/views/$(name)_TT_1p8V_25C.lib)
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),build/classifier/views/$(name).lef)
LANE_VIEWS = build/lane/abstract
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LANE_VIEWS)/lane.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)
# The lane's final layout is its ECO round (lane-18 in runs/).
LANE_VARIANT ?= eco
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/gds/$(name).gds) \
                        build/lane/results/sky130hd/lane/$(LANE_VARIANT)/6_final.gds

# CORNERS
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS) $(LANE_VIEWS)/lane_slow.lib
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS) $(LANE_VIEWS)/lane_fast.lib

# SYNTHESIS
# Adders are left to Yosys's carry-lookahead mapping, without the kit's adder
# map, whose ripple chains missed the density blend by 5.8 ns before placement.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ADDER_MAP_FILE =

# FLOORPLAN
# Core per tree count at 46% by the flat measure (cells of both levels and
# SRAMs over the core), square where the 100 um west margin allows, from the
# trial synthesis: die width and height, then the core's upper corner. The
# core keeps 10.12 um (22 sites) and 10.88 um (4 rows) from the die edges.
TOP_TREES := $(shell sed -n 's/^ *localparam int TREES = \([0-9]*\);.*/\1/p' rtl/classifier_pkg.sv)
TOP_OUTLINE_6  = 2447.20 2448.00 2437.08 2437.12
TOP_OUTLINE_7  = 2566.34 2475.20 2556.22 2464.32
TOP_OUTLINE_8  = 2719.98 2486.08 2709.86 2475.20
TOP_OUTLINE_9  = 2830.38 2496.96 2820.26 2486.08
TOP_OUTLINE_10 = 2947.22 2513.28 2937.10 2502.40
TOP_OUTLINE = $(TOP_OUTLINE_$(TOP_TREES))
export DIE_AREA = 0 0 $(word 1,$(TOP_OUTLINE)) $(word 2,$(TOP_OUTLINE))
export CORE_AREA = 10.12 10.88 $(word 3,$(TOP_OUTLINE)) $(word 4,$(TOP_OUTLINE))
export FOOTPRINT_TCL = flow/classifier/pins.tcl
export MACRO_PLACEMENT_TCL = flow/classifier/macros.tcl
export PDN_TCL = flow/classifier/pdn.tcl
export POST_FLOORPLAN_TCL = flow/lib/scan_insert.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# PLACEMENT
# Timing-driven global placement stopped with a logger error inside its
# virtual repair (RSZ-2007 on a long-wire buffer, then "argument not found")
# once the scan enable was left free. The top places without it, and
# repair_design after global placement buffers every net as before.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
# buffer_ports otherwise picked a clock delay cell (clkdlybuf4s15) for ports.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export SCAN_CHAINS = 8 clk 9 clk 10 clk 11 pclk
export POST_GLOBAL_PLACE_TCL = flow/lib/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = flow/lib/tie_padding.tcl

# CLOCK TREE
-include flow/classifier/clock.mk

# ROUTING
# The global route of top-10 read 1,540 pins over the 0.75 ns slew limit,
# where detours in the crowded bands made wires longer than placement had
# estimated, and the routed top kept 1,576 of them. The flow's own repair in
# this stage works on global-route parasitics and reroutes each net it
# changes: it took over five minutes for each 1,000 of 17,054 nets. The
# Makefile repairs slew and capacitance before the route instead, with wide
# margins on placement parasitics (flow/classifier/pre_route_repair.tcl), and
# the hook after the route repairs hold. Every incremental route in the stage
# may end with overflow, which
# is read before detailed routing. Ten congestion iterations left 234 gcells
# over capacity (top-10), thirty left 64 (top-9).
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = flow/classifier/pre_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/classifier/post_global_route.tcl
# Each antenna repair after detailed routing costs another detailed route of
# the nets that it changed. The lane took four of them (from 36, 15, 5 and 1
# violations to none). Two left 2 nets of top-21 and of release-1 open (285
# and 4 diodes in top-21's), so the top takes up to four.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 4
export POST_DETAIL_ROUTE_TCL = flow/classifier/spef_names.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = flow/classifier/pre_final_report.tcl
