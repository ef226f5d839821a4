# HOLD
# Hold is repaired on the global route's parasitics, on which the routed
# clock wires arrive later. Slew and capacitance were repaired before the
# route (pre_route_repair.tcl), and what still misses is counted here.
proc count_violators {} {
  return "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over"
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
utl::info FLW 974 "Global route before hold repair: [count_violators]."
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
global_route -start_incremental
detailed_placement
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
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source flow/lib/stage_summary.tcl

# H-TREE GUIDES
# The flow's own route of the H-tree nets is replaced by the guides of their
# route on met4 and met5, which detailed routing then follows.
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
    utl::error FLW 943 "The H-tree net $name is not in the database."
  }
  $net clearGuides
  foreach guide $net_guides {
    lassign $guide layer via x_min y_min x_max y_max to_term
    set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
    set created [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] 0]
    $created setIsConnectedToTerm $to_term
  }
  utl::info FLW 944 "H-tree: $name takes [llength $net_guides] guides on its own route."
}

# A diode that the repair put on an H-tree net would have no guide of the
# H-tree's own route: those diodes are taken out, and the detailed route's
# repair judges the H-tree nets on their final wires.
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
utl::info FLW 972 "Diodes taken off the H-tree nets: $removed."
