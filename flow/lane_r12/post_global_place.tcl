source flow/lane/post_global_place.tcl
source flow/lane_r12/chain_ends.tcl
