# TIE CELLS
# The flow's tie repair runs at the floorplan, and global placement then
# removes the synthesis buffers behind the tie cells: 13 tie cells of
# u_lane_input came to drive 180 constant mux inputs each across the trees,
# 2,309 pins over the slew limit at sign-off (lane-11). Each load gets a tie
# cell of its own here, at its place, for detailed placement to legalize.
source flow/lib/tie_split.tcl
utl::info FLW 949 "Global placement: [split_ties 2 1 0 placed] tie cells added."

# SCAN CHAINS
source flow/lib/scan_stitch.tcl

# SCAN INPUT BUFFERS
source flow/lib/scan_in_buffers.tcl
buffer_scan_inputs placed
