# LIBRARIES AND DATABASE
# The top's ECO round of flow/lib/eco.tcl for the functional patch, with one
# change: once a round has legalized its new cells (the patch's gates, repair
# buffers, antenna diodes), the kept nets round them are routed again with the
# changed nets (patch_window_nets in patch_edits.tcl). In eco-3 the second
# round, which routed its 25 changed nets among kept wires, ended at 79 router
# markers where the first had left 5.
set eco_corners $::env(ECO_CORNERS)
define_corners {*}$eco_corners
foreach corner $eco_corners {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
# Sign-off's functional constraints, on the extracted parasitics of each
# corner. With the scan enable free, as in the flow, the enable's own paths
# gave 1,160 setup endpoints that sign-off never times.
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $eco_corners {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source flow/lib/hold_cells.tcl
source flow/lib/tie_padding.tcl

# ROUTING LAYERS
# The level's layers and adjustments: without them the router took every
# layer of the kit for the changed nets.
source $::env(ECO_ROUTING_TCL)
remove_fillers

# PLACEMENT CHECK
# The tie cells' padding holds for the cells that a round places. The routed
# layout already has diodes that the flow's antenna repair put beside tie
# cells, which the padding check would fail, so the check runs without it.
proc check_legal_placement {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  source $::eco_lib_dir/tie_padding.tcl
}
set ::eco_lib_dir flow/lib

# CHECKPOINT
# A full route is saved for the antenna rounds that follow it in a session of
# their own (flow/lib/eco_antennas.tcl).
proc eco_checkpoint {round} {
  write_db $::env(ECO_DIR)/eco_route.odb
  utl::info FLW 973 "ECO round $round: route saved in $::env(ECO_DIR)/eco_route.odb."
}

# SNAPSHOT
# Each net's pins and each cell's master and place, to find what a round
# changes. Edits add the names of nets to route again, pins unchanged, to
# ::eco_reroute.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

proc take_snapshot {} {
  set block [ord::get_db_block]
  set ::before_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set ::before_nets [$net getName] [net_pins $net]
    }
  }
  set ::before_cells {}
  foreach inst [$block getInsts] {
    dict set ::before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set ::eco_reroute {}
}

# LEGALIZATION AND ROUTE
# Cells that kept their master and place stay where they are, and only new,
# resized and moved cells are legalized. Every net whose pins changed loses
# its wire. The detailed router routes again each net that has a guide, and
# the database keeps the guides of the whole first route: the first lane ECO
# rerouted all 22,000 nets and stood at 49,877 violations after 33 minutes.
# Only the nets of a pass keep their guides. The others keep their wires, and
# every non-default rule is lifted for the route, since the router checked
# the kept clock wires against a rule that the global route had dropped
# (1,170 spacing violations on the wires of untouched clock nets); the rules
# are put back after it.
proc route_changes {round} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before_cells $name]
        && [dict get $::before_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_legal_placement

  # WINDOW
  # The kept nets round the round's new cells, at their legal places
  # (patch_window_nets in patch_edits.tcl).
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $::before_cells [$inst getName]]} {
      lappend added $inst
    }
  }
  patch_window_nets $added

  set reroute {}
  foreach name $::eco_reroute {
    dict set reroute $name 1
  }
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [net_pins $net]
        || [dict exists $reroute $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  utl::info FLW 952 "ECO round $round: $changed nets to route again."
  global_route -end_incremental -allow_congestion

  # FULL ROUTE
  # Where the changes crowd the routing, as at the top (repair touched 1,300
  # nets in the bands between SRAMs and lanes), routing them among kept wires
  # left 713 violations after two passes. The level then routes every signal
  # net again on its guides, with its non-default rules, as the flow does.
  if {$::env(ECO_FULL_ROUTE)} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 972 "ECO round $round: every signal net is routed again."
    detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc_$round.rpt -verbose 1
    eco_checkpoint $round
    return
  }

  # The guides of every net are kept aside; each pass gives guides only to
  # the nets that it routes.
  set ::eco_guides {}
  set route_set {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isConnectedToTerm]]
    }
    dict set ::eco_guides [$net getName] $guides
    if {[$net getWire] eq "NULL"} {
      dict set route_set [$net getName] 1
    }
  }
  set rules {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] ne "NULL"} {
      dict set rules [$net getName] [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 953 "ECO round $round: [dict size $rules] nets lose their rule for the route."

  # A pass routes its set; the next pass takes every net that the router's
  # report names, kept nets among them, with their wires removed and their
  # guides given back, since a kept wire that blocks a moved pin can only be
  # mended by routing both again.
  for {set pass 1} {1} {incr pass} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$net getName]
      $net clearGuides
      if {[dict exists $route_set $name]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        foreach guide [dict get $::eco_guides $name] {
          lassign $guide layer via x_min y_min x_max y_max to_term
          set created [odb::dbGuide_create $net $layer $via [odb::new_Rect $x_min $y_min $x_max $y_max] 0]
          $created setIsConnectedToTerm $to_term
        }
      }
    }
    set report $::env(ECO_DIR)/eco_route_drc_${round}_$pass.rpt
    utl::info FLW 970 "ECO round $round pass $pass: [dict size $route_set] nets to route."
    detailed_route -output_drc $report -droute_end_iter $::env(ECO_DRT_ITERATIONS) -verbose 1
    set violations 0
    set named {}
    set file [open $report]
    while {[gets $file line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr violations
      }
      foreach word [regexp -all -inline {net:\S+} $line] {
        set name [string range $word 4 end]
        if {[dict exists $::eco_guides $name]} {
          dict set named $name 1
        }
      }
    }
    close $file
    utl::info FLW 971 "ECO round $round pass $pass: $violations violations on [dict size $named] signal nets."
    if {$violations == 0 || [dict size $named] == 0 || $pass >= $::env(ECO_DRT_PASSES)} {
      break
    }
    set route_set $named
  }
  # Rules and guides go back as the global route left them, for the next
  # round's global route.
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  dict for {name guides} $::eco_guides {
    set net [$block findNet $name]
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via x_min y_min x_max y_max to_term
      set created [odb::dbGuide_create $net $layer $via [odb::new_Rect $x_min $y_min $x_max $y_max] 0]
      $created setIsConnectedToTerm $to_term
    }
  }
}

# FIRST ROUND
take_snapshot
global_route -start_incremental
source $::env(ECO_EDITS)
repair_design {*}$::env(ECO_REPAIR_DESIGN_ARGS)
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 \
  {*}$::env(ECO_REPAIR_TIMING_ARGS)
route_changes 1

# ANTENNA ROUNDS
# Each repair puts in diodes; their nets are routed again as above. After a
# full route, the rounds and the fill run in a session of their own
# (flow/lib/eco_antennas.tcl): in this one, the detailed route after the
# first repair stopped twice with DRT-0352 (input route guides are
# congested), since the session's global route had ended with overflow.
if {$::env(ECO_FULL_ROUTE)} {
  exit
}
set round 1
while {[check_antennas] && $round <= $::env(ECO_ANTENNA_ROUNDS)} {
  incr round
  take_snapshot
  global_route -start_incremental
  repair_antennas
  route_changes $round
}

# LAST MARKERS
# Where the last pass leaves markers, the nets that they name, kept nets among
# them, lose their wires and are routed once more on their own guides among
# the kept wires, as a pass of its own (its report follows the last one). In
# eco-9 one met2 short between a new net and a kept buffer's net stayed
# through two antenna rounds and the route of every net; routing the two
# nets alone on that layout left no marker.
proc route_named_nets {} {
  set block [ord::get_db_block]
  set reports [lsort -dictionary [glob -nocomplain $::env(ECO_DIR)/eco_route_drc_*_*.rpt]]
  if {[llength $reports] == 0} {
    utl::error FLW 1109 "No router report of the ECO round in $::env(ECO_DIR)."
  }
  set last [lindex $reports end]
  if {![regexp {eco_route_drc_(\d+)_(\d+)\.rpt$} $last -> round pass]} {
    utl::error FLW 1110 "Router report $last is not named by round and pass."
  }
  set violations 0
  set named {}
  set file [open $last]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
    foreach word [regexp -all -inline {net:\S+} $line] {
      set name [string range $word 4 end]
      if {[dict exists $::eco_guides $name]} {
        dict set named $name 1
      }
    }
  }
  close $file
  if {$violations == 0} {
    return
  }
  if {[dict size $named] == 0} {
    utl::warn FLW 1111 "$last holds $violations markers on no signal net; they are left to the final route."
    return
  }
  set rules {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set rules $name [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
    $net clearGuides
    if {[dict exists $named $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      foreach guide [dict get $::eco_guides $name] {
        lassign $guide layer via x_min y_min x_max y_max to_term
        set created [odb::dbGuide_create $net $layer $via [odb::new_Rect $x_min $y_min $x_max $y_max] 0]
        $created setIsConnectedToTerm $to_term
      }
    }
  }
  set report $::env(ECO_DIR)/eco_route_drc_${round}_[expr {$pass + 1}].rpt
  utl::info FLW 1112 "ECO: $violations markers in $last; its [dict size $named] signal nets are routed again alone."
  detailed_route -output_drc $report -droute_end_iter $::env(ECO_DRT_ITERATIONS) -verbose 1
  set file [open $report]
  utl::info FLW 1113 "ECO: [regexp -all -line {^violation type:} [read $file]] markers after the named nets' route."
  close $file
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  dict for {name guides} $::eco_guides {
    set net [$block findNet $name]
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via x_min y_min x_max y_max to_term
      set created [odb::dbGuide_create $net $layer $via [odb::new_Rect $x_min $y_min $x_max $y_max] 0]
      $created setIsConnectedToTerm $to_term
    }
  }
}
route_named_nets
check_antennas -report_file $::env(ECO_DIR)/eco_antennas.log

# FILL
source [file join $::eco_lib_dir eco_fill.tcl]
