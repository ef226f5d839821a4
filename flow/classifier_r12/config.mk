include flow/classifier/config.mk

# SOURCES
# Release 1.1's design: the patched RTL copy that the ECO's synthesis read.
R12_TOP_SOURCE ?= build/eco/src
export VERILOG_FILES = $(addprefix $(R12_TOP_SOURCE)/,$(TOP_SOURCES) $(filter-out $(TOP_SOURCES),$(LANE_SOURCES)))

# LANE VIEWS
# The lane of release 1.2 keeps release 1.1's ports and pins, so the top reads
# its abstract, register arrival and GDS from wherever that lane was built.
R12_LANE_VIEWS ?= build/lane_r12/abstract
R12_LANE_ARRIVAL ?= build/lane_r12/clock_arrival.txt
R12_LANE_GDS ?= build/lane_r12/results/sky130hd/lane/eco/6_final.gds
LANE_VIEWS = $(R12_LANE_VIEWS)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/gds/$(name).gds) $(R12_LANE_GDS)

# CLOCK TREE
export PRE_CTS_TCL = flow/classifier_r12/tap_plan.tcl
export POST_CTS_TCL = flow/classifier_r12/clock_subtrees.tcl
export LANE_CLOCK_ARRIVAL = $(R12_LANE_ARRIVAL)
# Every repair keeps 0.35 ns of setup: the 0.25 ns of release 1.2 and
# 0.1 ns for routing and extraction.
export SETUP_SLACK_MARGIN = 0.35
# The tree builder balances each unit below its own root buffer (the tap plan).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -clk_nets {clock_density0 clock_density1 clock_density2 clock_density3 \
             clock_input_station0 clock_input_station1 clock_input_station2 clock_input_station3 \
             clock_output_station0 clock_output_station1 clock_output_station2 clock_output_station3 \
             clock_model clock_control clock_counters pclk_root}

# ROUTING
# The released hooks round the global route, with the clock nets below the
# H-tree on met3 to met5 before it, and after it the release 1.2 clock twins
# and the move monitor round every legalization.
export PRE_GLOBAL_ROUTE_TCL = flow/classifier_r12/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/classifier_r12/post_global_route.tcl

# ANTENNAS AFTER THE DETAILED ROUTE
# In top-r12-8 the flow's antenna repair after the detailed route (75
# violations) ended in a crash (signal 11 in RepairAntennas::setDiodeLoc),
# which lost the route. The route is written without that repair, and the
# ECO round's antenna rounds (flow/lib/eco.tcl) mend what it leaves.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
