# The H-tree is built by script before clock tree synthesis, which then
# builds only the top's own subtrees below the six H-tree taps, and the pclk
# tree below a buffer at its pin.
export PRE_CTS_TCL = flow/classifier/htree.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -clk_nets {htree_tap_west htree_tap_east htree_tap_north_west htree_tap_north_east htree_tap_south_west htree_tap_south_east pclk_root}

# The tree's own timing repair is replaced by the hook, which first lengthens
# each subtree to the lanes' mean register arrival and then reads the
# constraints again, so that the port budgets follow the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/classifier/clock_subtrees.tcl
export LEVEL_SDC_FILE = constraints/classifier.sdc
export LANE_CLOCK_ARRIVAL ?= build/lane/clock_arrival.txt
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.05
