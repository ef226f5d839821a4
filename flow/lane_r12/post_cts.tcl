source flow/lane_r12/clock_balance.tcl
source flow/lib/post_cts.tcl
