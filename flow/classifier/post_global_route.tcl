# CLOCK BUFFER TWINS
# Five register clock pins of u_density3 ended at 162.7 ps at the typical
# corner (release-1), over sign-off's 150 ps; top-22's ECO mended such pins
# with clock buffer twins on the routed wires. The same edit is made here on
# the global route's parasitics, which the routed leaf nets follow closely:
# a pin over 0.20 ns at the slow corner is about 128 ps at typical.
proc count_violators {} {
  return "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over"
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
set ::clock_twin_slew_ns 0.20
set ::clock_twin_prefix flow_clock_twin
source [file join [file dirname [info script]] clock_twins.tcl]
detailed_placement
global_route -end_incremental
# The edits leave their nets in the estimator's set of stale parasitics,
# which a full estimate on the global route does not empty, and the
# resizer then stops (EST-0104, inconsistent parasitics state). An estimate
# on placement empties that set, and the estimate on the global route
# replaces it.
estimate_parasitics -placement
estimate_parasitics -global_routing

# SLEW, CAPACITANCE AND SETUP ON THE GLOBAL ROUTE
# The repair before the route judges nets on placement parasitics. On
# top-21 the global route left 115 slew and 14 capacitance pins over, and
# sign-off read 717 and 25 on the routed wires: nets detoured round the
# crowded bands, SRAM read-data pins, input buffers and the scan_out ports.
# The same repair is run here on the global route's parasitics, against a
# slew limit of 0.5 ns (a third below the specification's, for the longer
# detailed wires, the diodes and sign-off's extraction at max RC) and a 30%
# capacitance margin (20% left two SRAM read-data pins of top-23 at 35 fF),
# then a setup repair with a 0.15 ns margin. Wires are split at 700 um: in
# top-24 nets of 1,227 to 1,912 um routed wire from one buf_16 (the scan_out
# ports, spans along the band above lane 0) passed the estimate and missed
# the slew limit at sign-off. Delay,
# clock and buf_1 cells are kept out of both, as before the route, and given
# back to the hold repair after them. Buffers are not removed, which stopped
# an incremental global route before (GRT-0703). The setup repair holds the
# scan enable at 0, as the functional mode does and as before the route.
set sdc_file [open $::env(LEVEL_SDC_FILE)]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc_text -> sdc_max_slew]} {
  utl::error FLW 945 "No set_max_transition on the design in $::env(LEVEL_SDC_FILE)."
}
set repair_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate*
                     sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkbuf_*}
set_dont_use $repair_dont_use
estimate_parasitics -global_routing
utl::info FLW 946 "Global route before its repair: [count_violators] (at $sdc_max_slew ns)."
set_max_transition 0.5 [current_design]
utl::info FLW 947 "Against 0.5 ns: [count_violators]."
repair_design -cap_margin 30 -max_wire_length 700 -match_cell_footprint -verbose
set_max_transition $sdc_max_slew [current_design]
estimate_parasitics -global_routing
utl::info FLW 948 "Global route after its repair: [count_violators] (at $sdc_max_slew ns)."
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
utl::info FLW 981 "Setup before repair: [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns."
repair_timing -setup -setup_margin 0.15 -skip_buffer_removal -match_cell_footprint -verbose
estimate_parasitics -global_routing
utl::info FLW 982 "Setup after repair: [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns."
unset_case_analysis [get_ports scan_en]
unset_dont_use $repair_dont_use
source flow/lib/hold_cells.tcl

# HOLD
# Hold is repaired on the global route's parasitics, on which the routed
# clock wires arrive later. Slew and capacitance were repaired before the
# route (pre_route_repair.tcl), and what still misses is counted here.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
utl::info FLW 974 "Global route before hold repair: [count_violators]."
# The SRAMs' clock pins sit at the end of delay chains whose routed wires
# came out longer than the global route's: in top-23, u_density0's clk1
# arrived late enough at the slow corner that four of its address pins
# missed hold by up to 0.263 ns at sign-off. Paths to the SRAMs' clock pins
# are repaired against 0.3 ns more hold uncertainty than the constraints'
# 0.05 ns, which is taken off again after the repair.
set sram_clock_pins [get_pins -hierarchical */u_macro/clk*]
if {[llength $sram_clock_pins] != 12} {
  utl::error FLW 956 "Found [llength $sram_clock_pins] SRAM clock pins, not 12."
}
set_clock_uncertainty -hold 0.35 $sram_clock_pins
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
unset_clock_uncertainty -hold $sram_clock_pins
global_route -start_incremental
# The repair on the global route put five repeaters on wires over the lanes,
# further from a free row than the legalizer's default reach (500 sites and
# 100 rows), and the legalization failed (DPL-0036); it may move cells up
# to 1,000 um here.
detailed_placement -max_displacement {1000 1000}
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
utl::info FLW 975 "Global route after hold repair: [count_violators]."

# ANTENNAS
# A repair here against a 30% margin put in 1,864 diodes and 951 jumpers,
# and its reroute stopped with GRT-0232 (routing congestion too high). The
# repair now puts in diodes only, against a 10% margin, and its reroutes may
# end with overflow; the lanes' inputs count with the gate area of the lane
# abstract. The detailed route's own repairs take what is left.
repair_antennas -diode_only -ratio_margin 10 -iterations 3 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# SLEW AND CAPACITANCE AFTER THE DIODES
# Sign-off of top-23 still read 77 slew pins and 2 SRAM read-data pins over
# their limits: nets that the diodes loaded (u_lane0/cluster_word[9], 18
# diodes, 1.13 ns), nets of the repeaters that the legalizer had moved off
# the lanes (1.07 ns), and the read-data pins at 35 fF (27.56 fF allowed).
# The repair is run again on the global route with the diodes in, against
# the same 0.5 ns and a 30% capacitance margin, and its repeaters are
# legalized and routed; the detailed route's antenna rounds take any new
# antenna violation.
set_dont_use $repair_dont_use
estimate_parasitics -placement
estimate_parasitics -global_routing
set_max_transition 0.5 [current_design]
utl::info FLW 983 "After the diodes, against 0.5 ns: [count_violators]."
repair_design -cap_margin 30 -max_wire_length 700 -match_cell_footprint -verbose
set_max_transition $sdc_max_slew [current_design]
unset_dont_use $repair_dont_use
source flow/lib/hold_cells.tcl
global_route -start_incremental
detailed_placement -max_displacement {1000 1000}
global_route -end_incremental
check_placement -verbose
estimate_parasitics -placement
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
utl::info FLW 984 "After the second repair: [count_violators] (at $sdc_max_slew ns)."
source flow/lib/stage_summary.tcl
source flow/lib/functional_summary.tcl

# PCLK ROOT GUIDES
# The flow's own route of the two pclk root wires is replaced by the guides
# of their route on met4 and met5 (htree_route.tcl), which detailed routing
# then follows.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set file [open $::env(RESULTS_DIR)/htree_guides.txt]
set guides {}
while {[gets $file line] >= 0} {
  dict lappend guides [lindex $line 0] [lrange $line 1 end]
}
close $file
dict for {name net_guides} $guides {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 943 "The pclk root net $name is not in the database."
  }
  $net clearGuides
  foreach guide $net_guides {
    lassign $guide layer via x_min y_min x_max y_max to_term
    set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
    set created [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] 0]
    $created setIsConnectedToTerm $to_term
  }
  utl::info FLW 944 "Own route: $name takes [llength $net_guides] guides on its own route."
}

# A diode that the repair put on one of these nets would have no guide of
# their own route: those diodes are taken out, and the detailed route's
# repair judges the nets on their final wires.
set removed 0
dict for {name net_guides} $guides {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
utl::info FLW 972 "Diodes taken off the nets of the own route: $removed."

# H-TREE OBSTRUCTIONS
htree_wires::unblock_global_route
