# ANTENNA ROUNDS AFTER A FULL ROUTE
# A session of its own on the ECO's saved route (ECO_ANTENNA_DB): each round
# puts in diodes and routes again on the guides that the database holds, as
# the flow's detailed route does, and the ECO's fill follows. Guides that a
# global route marked congested would stop the detailed router (DRT-0352),
# so any such guide is made again unmarked.
proc unmark_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set marked {}
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        set box [$guide getBox]
        lappend marked [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$guide isConnectedToTerm] [$guide isJumper]]
        odb::dbGuide_destroy $guide
      }
    }
    foreach guide $marked {
      lassign $guide layer via x_min y_min x_max y_max to_term jumper
      set created [odb::dbGuide_create $net $layer $via [odb::new_Rect $x_min $y_min $x_max $y_max] 0]
      $created setIsConnectedToTerm $to_term
      $created setIsJumper $jumper
      incr count
    }
  }
  utl::info FLW 974 "ECO: $count guides made again without the congestion mark."
}

proc full_route_antenna_rounds {first_round last_round} {
  for {set round $first_round} {$round <= $last_round} {incr round} {
    if {![check_antennas]} {
      return
    }
    repair_antennas
    unmark_congested_guides
    detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc_$round.rpt -verbose 1
    write_db $::env(ECO_DIR)/eco_route.odb
    utl::info FLW 973 "ECO round $round: route saved in $::env(ECO_DIR)/eco_route.odb."
  }
}

if {[info exists ::env(ECO_ANTENNA_DB)]} {
  read_db $::env(ECO_ANTENNA_DB)
  source $::env(ECO_ROUTING_TCL)
  full_route_antenna_rounds 2 [expr {$::env(ECO_ANTENNA_ROUNDS) + 1}]
  check_antennas -report_file $::env(ECO_DIR)/eco_antennas.log
  source [file join [file dirname [info script]] eco_fill.tcl]
}
