# Input and output delays count from the mean arrival of the built tree, so
# the constraints are read again before any repair. The flow has dropped
# SDC_FILE by this stage and passes the path as LEVEL_SDC_FILE.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

# REPAIR
source [file join [file dirname [info script]] hold_cells.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# SUMMARY
estimate_parasitics -placement
source [file join [file dirname [info script]] stage_summary.tcl]
