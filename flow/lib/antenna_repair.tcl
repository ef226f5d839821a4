# Diodes go in against a ratio 30% below the limit, to leave room for the
# longer wires of detailed routing.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# SUMMARY
estimate_parasitics -global_routing
source [file join [file dirname [info script]] stage_summary.tcl]
