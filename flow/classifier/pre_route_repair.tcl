# LIBRARIES AND DATABASE
# Slew, capacitance and setup are repaired ahead of the global route, at the
# slow corner. The slew repair reads the constraints with the scan enable
# free, so that its net is repaired too (held at 0, it was left alone, and
# 55 scan enable pins of lane-16 ended over the limit); the setup repair then
# holds it at 0, as the functional mode does, so that the flow's scan enable
# paths are not chased. The tree's database is read and the repaired one is
# written where the global route reads it.
foreach file $::env(REPAIR_LIBS) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/lib/tie_padding.tcl

# The first run of this repair strung chains of up to 40 clkdlybuf4s25_1 on
# long nets of u_density1 (-20.8 ns of setup): delay and clock cells are kept
# out of it.
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkbuf_*}
# With buffers only, the repair strung chains of up to 20 buf_1 repeaters
# side by side on nets whose driver is a weak cell; one such chain took
# 3.2 ns of top-21's worst setup path (-0.903 ns at sign-off), and the setup
# repair after it did not take them out. buf_1 is kept out of the repair.
set_dont_use sky130_fd_sc_hd__buf_1

# PCLK ROOT WIRE
# The repeater goes in before the repair, whose legalization places it.
source [file join [file dirname [info script]] pclk_repeater.tcl]

# REPAIR
# The repair aims at 0.4 ns, 47% below the specification's 0.75 ns, for the
# global route's detours, the longer wires of detailed routing and the
# diodes of the antenna repairs. A slew margin of 30% was seen to leave misses
# at a top after the diodes, and 50% not. With -slew_margin 50 and
# -cap_margin 20 the repair stalled after 1,000 of 17,054 nets, and in the
# flow's own session it then crashed (signal 11); a set limit with a 10%
# capacitance margin took under a minute.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
utl::info FLW 976 "Before repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over."
set_max_transition 0.4 [current_design]
repair_design -cap_margin 10 -match_cell_footprint -verbose
detailed_placement

# SETUP
# The repair to the low slew target strings buf_1 chains on long nets; on
# the top one such chain of 15 took 2.4 ns from a path of u_density1.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
utl::info FLW 979 "Setup before repair: [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns."
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 980 "Setup after repair: [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns."
utl::info FLW 977 "After repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over."
write_db $::env(RESULTS_DIR)/4_cts.odb
