include flow/lane/config.mk

# PLACEMENT
# Chain ends move next to their scan_out pins (flow/lane_r12/chain_ends.tcl).
export POST_GLOBAL_PLACE_TCL = flow/lane_r12/post_global_place.tcl

# CLOCK TREE
# The gates and leaf buffers are balanced ahead of the released repair
# (flow/lane_r12/clock_balance.tcl). Every repair keeps 0.35 ns of setup: the
# 0.25 ns of release 1.2 and 0.1 ns for routing and extraction.
export POST_CTS_TCL = flow/lane_r12/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.35
