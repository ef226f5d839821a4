# H-TREE WIRES
# The trunk, the crossbar arms and the legs are drawn by this script, each arm
# on one track: met5 for the horizontal arms and met4 for the legs, at the
# tree's double width and spacing. Each buffer pin is reached by its own via
# stack. The wires are drawn as special wiring before the global route, so
# that neither router can move them or take their tracks, and are turned into
# routed wiring of the same shapes once detailed routing is done, so that
# extraction and the checks read them as signal wires.
#
# The procedures are shared by the flow's route stage and the ECO round, so
# their state is kept in the namespace below.
namespace eval htree_wires {
  variable width {li1 170 met1 140 met2 140 met3 300 met4 600 met5 3200}
  variable spacing {li1 170 met1 140 met2 140 met3 300 met4 600 met5 3200}
  variable strap_clearance 1000 ;# from a met4 strap's edge to a stack's centre, 0.4 um beyond a via pad
  variable stack_vias {L1M1_PR M1M2_PR M2M3_PR M3M4_PR}
  variable patch 260 ;# half side of the met3 patch of a stack, for the layer's minimum area
}

# NETS
# Each H-tree net is found by its driver, since net names change on the way
# to the final database.
proc htree_wires::nets {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^htree_(root|trunk_[0-9]+|centre_(west|east))$} $name]} {
      set kind horizontal
    } elseif {[regexp {^htree_leg_(north|south)_(west|east)$} $name]} {
      set kind vertical
    } else {
      continue
    }
    set driver [$inst findITerm X]
    set net [$driver getNet]
    if {$net eq "NULL"} {
      utl::error FLW 993 "The H-tree buffer $name drives no net."
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
      utl::error FLW 994 "The H-tree net [$net getName] has no load or reaches a port."
    }
    lappend found [list $name $kind $net $driver $loads]
  }
  if {[llength $found] < 8} {
    utl::error FLW 995 "Found [llength $found] H-tree nets, expected at least 8."
  }
  return [lsort -index 0 $found]
}

# OBSTACLES
# Supply straps on met4 and met5, and the outlines of the lanes and SRAMs.
proc htree_wires::obstacles {} {
  variable straps {}
  variable macros {}
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer in {met4 met5}} {
          dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc htree_wires::snap {value} {
  return [expr {int(round($value / 5.0)) * 5}]
}

proc htree_wires::gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {max($dx, $dy)}]
}

# PIN POINTS
# Places on a pin's li1 shapes where a contact fits with the enclosure that
# the kit asks on one pair of sides, ordered by the given cost.
proc htree_wires::pin_points {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set master [$inst getMaster]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    utl::error FLW 900 "The H-tree cell [$inst getName] has orientation $orient."
  }
  set points {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "li1"} {
        continue
      }
      set x0 [$geometry xMin]
      set y0 [$geometry yMin]
      set x1 [$geometry xMax]
      set y1 [$geometry yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
      }
      set x0 [expr {[$box xMin] + $x0}]
      set x1 [expr {[$box xMin] + $x1}]
      set y0 [expr {[$box yMin] + $y0}]
      set y1 [expr {[$box yMin] + $y1}]
      if {$x1 - $x0 < 170 || $y1 - $y0 < 170} {
        continue
      }
      set wide [expr {$x1 - $x0 >= 330}]
      set tall [expr {$y1 - $y0 >= 330}]
      if {!$wide && !$tall} {
        continue
      }
      set y [snap [expr {($y0 + $y1) / 2.0}]]
      if {$y - 85 < $y0 || $y + 85 > $y1} {
        set y [expr {$y0 + 85 + (5 - ($y0 + 85) % 5) % 5}]
      }
      for {set x [expr {$x0 + 85 + (5 - ($x0 + 85) % 5) % 5}]} {$x + 85 <= $x1} {incr x 10} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 996 "No contact fits the pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  return $points
}

# The rails of the pin's own row, on met1.
proc htree_wires::rails {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [list [$box xMin] [expr {[$box yMin] - 240}] [$box xMax] [expr {[$box yMin] + 240}]] \
               [list [$box xMin] [expr {[$box yMax] - 240}] [$box xMax] [expr {[$box yMax] + 240}]]]
}

# A stack at (x, y) is free when its met4 column keeps clear of the met4
# straps and of every shape of another net, and its met1 pad of the rails.
proc htree_wires::stack_free {net x y {y_to {}}} {
  variable straps
  variable strap_clearance
  variable shapes
  if {$y_to eq {}} {
    set y_to $y
  }
  set column [list [expr {$x - 300}] [expr {min($y, $y_to) - 300}] [expr {$x + 300}] [expr {max($y, $y_to) + 300}]]
  foreach strap [expr {[dict exists $straps met4] ? [dict get $straps met4] : {}}] {
    if {[gap $column $strap] < $strap_clearance - 300} {
      return 0
    }
  }
  set pad [list [expr {$x - 260}] [expr {$y - 260}] [expr {$x + 260}] [expr {$y + 260}]]
  foreach shape $shapes {
    lassign $shape owner layer rect
    if {$owner eq $net} {
      continue
    }
    if {$layer eq "met4" && [gap $column $rect] < 600} {
      return 0
    }
    if {$layer in {met1 met2 met3} && [gap $pad $rect] < 300} {
      return 0
    }
  }
  return 1
}

# PATHS
# A net is a tree of paths. Each path starts at a point or at a junction of
# an earlier path, on a layer, and runs through points, vias and patches.
proc htree_wires::stack_up {x y top} {
  variable stack_vias
  variable patch
  set steps [list [list point $x $y]]
  foreach via $stack_vias {
    lappend steps [list via $via]
    if {$via eq "M2M3_PR"} {
      lappend steps [list rect -$patch -$patch $patch $patch]
    }
  }
  if {$top eq "met5"} {
    lappend steps [list via M4M5_PR]
  }
  return $steps
}

proc htree_wires::stack_down {from} {
  variable stack_vias
  variable patch
  set steps {}
  if {$from eq "met5"} {
    lappend steps [list via M4M5_PR]
  }
  foreach via [lreverse $stack_vias] {
    lappend steps [list via $via]
    if {$via eq "M3M4_PR"} {
      lappend steps [list rect -$patch -$patch $patch $patch]
    }
  }
  return $steps
}

# PLAN
# Works out the wires of every H-tree net. Horizontal arms take the met5
# track nearest the spine centre line on which they clear the straps and the
# arms already placed; legs run on the lane clock pin's column.
proc htree_wires::plan {} {
  variable shapes {}
  variable paths {}
  variable width
  variable spacing
  variable strap_clearance
  variable straps
  variable macros
  obstacles
  set block [ord::get_db_block]
  set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set spine_y [snap [$clock_pin yCenter]]
  set tracks {}
  foreach step {0 1 -1 2 -2 3 -3} {
    lappend tracks [expr {$spine_y + $step * 6400}]
  }
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane" && [regexp {^u_lane([0-3])$} [$inst getName] -> index]} {
      dict set columns $index [[[$inst findITerm clk] getBBox] xCenter]
    }
  }
  set die_centre [[$block getDieArea] xCenter]
  set arms {}
  set order {htree_centre_west htree_centre_east}
  foreach entry [nets] {
    lassign $entry name kind net driver loads
    if {$name ni $order} {
      lappend order $name
    }
    dict set arms $name $entry
  }

  foreach name $order {
    lassign [dict get $arms $name] name kind net driver loads
    if {$kind eq "horizontal"} {
      plan_horizontal $net $driver $loads $tracks
    } else {
      regexp {^htree_leg_(north|south)_(west|east)$} $name -> end side
      set lane [dict get {north_west 0 north_east 1 south_west 2 south_east 3} ${end}_$side]
      set column [snap [dict get $columns $lane]]
      plan_vertical $net $driver $loads $column [expr {$end eq "north" ? 1 : -1}]
    }
  }

  # CHECKS
  # Every shape keeps clear of the macros, of the straps on its layer and of
  # the shapes of the other H-tree nets.
  foreach shape $shapes {
    lassign $shape owner layer rect
    foreach macro $macros {
      if {[gap $rect [lrange $macro 1 end]] < 1000} {
        utl::error FLW 997 "H-tree wire of [$owner getName] on $layer comes within 1 um of [lindex $macro 0]."
      }
    }
    if {$layer in {met4 met5} && [dict exists $straps $layer]} {
      set clearance [expr {$layer eq "met4" ? $strap_clearance - 600 : [dict get $spacing $layer]}]
      foreach strap [dict get $straps $layer] {
        if {[gap $rect $strap] < $clearance} {
          utl::error FLW 998 "H-tree wire of [$owner getName] on $layer comes within $clearance dbu of a strap at $strap."
        }
      }
    }
  }
  set count [llength $shapes]
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $shapes $first] owner layer rect
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $shapes $second] other other_layer other_rect
      if {$other ne $owner && $other_layer eq $layer && [gap $rect $other_rect] < [dict get $spacing $layer]} {
        utl::error FLW 999 "H-tree wires of [$owner getName] ($rect) and [$other getName] ($other_rect) on $layer are closer than [dict get $spacing $layer] dbu."
      }
    }
  }
  return $paths
}

# The pin point of an iterm whose stack is free, with the lowest cost.
proc htree_wires::choose_point {net iterm cost_script {y_to {}}} {
  set best {}
  foreach point [pin_points $iterm] {
    lassign $point x y
    set rails_clear 1
    foreach rail [rails $iterm] {
      if {[gap [list [expr {$x - 160}] [expr {$y - 130}] [expr {$x + 160}] [expr {$y + 130}]] $rail] < 140} {
        set rails_clear 0
      }
    }
    set target [expr {$y_to eq {} ? $y : $y_to}]
    if {!$rails_clear || ![stack_free $net $x $y $target]} {
      continue
    }
    set cost [apply [list {x y} $cost_script] $x $y]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $x $y]
    }
  }
  if {$best eq {}} {
    utl::error FLW 989 "No free via stack on [[$iterm getInst] getName]/[[$iterm getMTerm] getName] for [$net getName]."
  }
  return [lrange $best 1 2]
}

proc htree_wires::plan_horizontal {net driver loads tracks} {
  variable shapes
  variable width
  variable spacing
  variable straps

  # The driver's stack stands nearest the loads' mean x; each load's stack
  # stands where its pin allows.
  set total 0
  foreach load $loads {
    set total [expr {$total + [[$load getBBox] xCenter]}]
  }
  set mean [expr {$total / double([llength $loads])}]
  set driver_x [[$driver getBBox] xCenter]
  set direction [expr {$mean >= $driver_x ? 1 : -1}]

  # TRACK
  set load_points {}
  foreach load $loads {
    lappend load_points [choose_point $net $load {expr {0}}]
  }
  set chosen {}
  foreach track $tracks {
    set driver_point [choose_point $net $driver [list expr "-$direction * \$x"] $track]
    set xs [list [lindex $driver_point 0]]
    foreach point $load_points {
      lappend xs [lindex $point 0]
    }
    set x0 [expr {[tcl::mathfunc::min {*}$xs] - [dict get $width met5] / 2}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + [dict get $width met5] / 2}]
    set arm [list $x0 [expr {$track - [dict get $width met5] / 2}] $x1 [expr {$track + [dict get $width met5] / 2}]]
    set clear 1
    foreach strap [expr {[dict exists $straps met5] ? [dict get $straps met5] : {}}] {
      if {[gap $arm $strap] < [dict get $spacing met5]} {
        set clear 0
      }
    }
    foreach shape $shapes {
      lassign $shape owner layer rect
      if {$owner ne $net && $layer eq "met5" && [gap $arm $rect] < [dict get $spacing met5]} {
        set clear 0
      }
    }
    foreach point [concat [list $driver_point] $load_points] {
      if {![stack_free $net {*}$point $track]} {
        set clear 0
      }
    }
    if {$clear} {
      set chosen $track
      break
    }
  }
  if {$chosen eq {}} {
    utl::error FLW 990 "No met5 track is free for [$net getName]."
  }
  utl::info FLW 991 [format "H-tree %s: met5 track at y %.3f from x %.3f to %.3f, %d loads" [$net getName] \
    [expr {$chosen / 1000.0}] [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] [llength $loads]]

  # PATHS
  # The driver's stack rises to the track, the arm runs out both ways as far
  # as its loads, and each load drops from its point on the arm.
  lassign $driver_point dx dy
  set trunk [stack_up $dx $dy met4]
  if {$dy != $chosen} {
    lappend trunk [list point $dx $chosen]
  }
  lappend trunk [list via M4M5_PR]
  set east {}
  set west {}
  foreach point $load_points {
    if {[lindex $point 0] >= $dx} {
      lappend east $point
    } else {
      lappend west $point
    }
  }
  set trunk_path [add_path $net li1 {} $trunk]

  # Loads whose points lie within a via pitch of each other share one via
  # down from the arm, and each runs on met4 from there.
  foreach group [list [lsort -integer -index 0 $east] [lsort -integer -decreasing -index 0 $west]] {
    if {[llength $group] == 0} {
      continue
    }
    set clusters {}
    foreach point $group {
      set lx [lindex $point 0]
      if {[llength $clusters] > 0 && abs($lx - [lindex $clusters end 0]) < 1600} {
        lset clusters end 1 [concat [lindex $clusters end 1] [list $point]]
      } elseif {abs($lx - $dx) < 1600} {
        lappend clusters [list $dx [list $point]]
      } else {
        lappend clusters [list $lx [list $point]]
      }
    }
    set arm [list [list point $dx $chosen]]
    foreach cluster $clusters {
      if {[lindex $cluster 0] != [lindex $arm end 1]} {
        lappend arm [list point [lindex $cluster 0] $chosen]
      }
    }
    set arm_path [add_path $net met5 [list at $trunk_path $dx $chosen] $arm]
    foreach cluster $clusters {
      lassign $cluster via_x points
      if {$via_x == $dx} {
        set via_path $trunk_path
      } else {
        set via_path [add_path $net met5 [list at $arm_path $via_x $chosen] \
          [list [list point $via_x $chosen] [lindex [stack_down met5] 0]]]
      }
      foreach point $points {
        lassign $point lx ly
        set drop [list [list point $via_x $chosen]]
        if {$lx != $via_x} {
          lappend drop [list point $lx $chosen]
        }
        if {$ly != $chosen} {
          lappend drop [list point $lx $ly]
        }

        # A drop beside the via's own column is filled solid up to it, so
        # that no notch narrower than the spacing opens between them.
        if {$lx != $via_x} {
          lappend drop [list rect [expr {min($via_x, $lx) - $lx - 300}] [expr {min($ly, $chosen) - $ly - 300}] \
            [expr {max($via_x, $lx) - $lx + 300}] [expr {max($ly, $chosen) - $ly + 300}]]
        }
        lappend drop {*}[lrange [stack_down met5] 1 end]
        add_path $net met4 [list at $via_path $via_x $chosen] $drop
      }
    }
  }
}

proc htree_wires::plan_vertical {net driver loads column direction} {
  # The driver's stack stands on the column where its pin reaches it, at the
  # end of the pin that faces the leg.
  set driver_point [choose_point $net $driver [list expr "abs(\$x - $column) * 10 - $direction * \$y"]]
  lassign $driver_point dx dy
  set load_points {}
  foreach load $loads {
    lappend load_points [choose_point $net $load [list expr "abs(\$x - $column)"]]
  }
  set ys [list $dy]
  foreach point $load_points {
    lappend ys [lindex $point 1]
  }
  utl::info FLW 991 [format "H-tree %s: met4 column at x %.3f from y %.3f to %.3f, %d loads" [$net getName] \
    [expr {$column / 1000.0}] [expr {[tcl::mathfunc::min {*}$ys] / 1000.0}] [expr {[tcl::mathfunc::max {*}$ys] / 1000.0}] \
    [llength $loads]]

  set trunk [stack_up $dx $dy met4]
  if {$dx != $column} {
    lappend trunk [list point $column $dy]
  }
  set trunk_path [add_path $net li1 {} $trunk]
  set leg [list [list point $column $dy]]
  foreach point [lsort -integer -index 1 {*}[expr {$direction < 0 ? "-decreasing" : ""}] $load_points] {
    if {[lindex $point 1] != [lindex $leg end 2]} {
      lappend leg [list point $column [lindex $point 1]]
    }
  }
  set leg_path [add_path $net met4 [list at $trunk_path $column $dy] $leg]
  foreach point $load_points {
    lassign $point lx ly
    set drop [list [list point $column $ly]]
    if {$lx != $column} {
      lappend drop [list point $lx $ly]
    }
    lappend drop {*}[stack_down met4]
    set from [expr {$ly == $dy ? $trunk_path : $leg_path}]
    add_path $net met4 [list at $from $column $ly] $drop
  }
}

# Adds a path to the plan, with its shapes, and returns its index. A path
# that starts at a junction names the path and the point it leaves from.
proc htree_wires::add_path {net layer start steps} {
  variable paths
  variable shapes
  variable width
  set tech [ord::get_db_tech]
  set current $layer
  set last {}
  foreach step $steps {
    switch [lindex $step 0] {
      point {
        lassign $step - x y
        if {$last ne {} && $last ne [list $x $y]} {
          lassign $last lx ly
          set half [expr {[dict get $width $current] / 2}]
          lappend shapes [list $net $current [list [expr {min($x, $lx) - $half}] [expr {min($y, $ly) - $half}] \
            [expr {max($x, $lx) + $half}] [expr {max($y, $ly) + $half}]]]
        }
        set last [list $x $y]
      }
      via {
        set via [$tech findVia [lindex $step 1]]
        lassign $last x y
        foreach box [$via getBoxes] {
          set box_layer [[$box getTechLayer] getName]
          if {[[$box getTechLayer] getType] eq "ROUTING"} {
            lappend shapes [list $net $box_layer [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
          }
        }
        set top [[$via getTopLayer] getName]
        set current [expr {$current eq $top ? [[$via getBottomLayer] getName] : $top}]
      }
      rect {
        lassign $step - rx0 ry0 rx1 ry1
        lassign $last x y
        lappend shapes [list $net $current [list [expr {$x + $rx0}] [expr {$y + $ry0}] [expr {$x + $rx1}] [expr {$y + $ry1}]]]
      }
    }
  }
  lappend paths [list $net $layer $start $steps]
  return [expr {[llength $paths] - 1}]
}

# SPECIAL WIRING
# Marks the H-tree nets special and draws the plan as their special wires.
proc htree_wires::draw_special {} {
  variable width
  set tech [ord::get_db_tech]
  set wires {}
  foreach path [plan] {
    lassign $path net layer start steps
    if {![dict exists $wires [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearGuides
      $net setSpecial
      dict set wires [$net getName] [odb::dbSWire_create $net ROUTED]
    }
    set swire [dict get $wires [$net getName]]
    set current $layer
    set last {}
    foreach step $steps {
      switch [lindex $step 0] {
        point {
          lassign $step - x y
          if {$last ne {} && $last ne [list $x $y]} {
            lassign $last lx ly
            set half [expr {[dict get $width $current] / 2}]
            odb::dbSBox_create $swire [$tech findLayer $current] [expr {min($x, $lx) - $half}] [expr {min($y, $ly) - $half}] \
              [expr {max($x, $lx) + $half}] [expr {max($y, $ly) + $half}] NONE
          }
          set last [list $x $y]
        }
        via {
          set via [$tech findVia [lindex $step 1]]
          odb::dbSBox_create $swire $via {*}$last NONE
          set top [[$via getTopLayer] getName]
          set current [expr {$current eq $top ? [[$via getBottomLayer] getName] : $top}]
        }
        rect {
          lassign $step - rx0 ry0 rx1 ry1
          lassign $last x y
          odb::dbSBox_create $swire [$tech findLayer $current] [expr {$x + $rx0}] [expr {$y + $ry0}] \
            [expr {$x + $rx1}] [expr {$y + $ry1}] NONE
        }
      }
    }
  }
  utl::info FLW 985 "H-tree: [dict size $wires] nets drawn as special wiring."
  return [dict keys $wires]
}

# GLOBAL ROUTE BLOCKAGES
# The global router counts no capacity against special wiring of a clock
# net, so the met4 and met5 shapes of the plan, widened by the tree's
# spacing, are routing obstructions during the global route alone. They are
# taken out before detailed routing, which sees the special wiring itself.
proc htree_wires::block_global_route {} {
  variable shapes
  variable spacing
  variable blockages {}
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach shape $shapes {
    lassign $shape net layer rect
    if {$layer ni {met4 met5}} {
      continue
    }
    set margin [dict get $spacing $layer]
    lassign $rect x0 y0 x1 y1
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  utl::info FLW 915 "H-tree: [llength $blockages] global route obstructions on met4 and met5."
}

proc htree_wires::unblock_global_route {} {
  variable blockages
  if {![info exists blockages] || [llength $blockages] == 0} {
    utl::error FLW 916 "No H-tree global route obstructions to take out."
  }
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  utl::info FLW 917 "H-tree: [llength $blockages] global route obstructions taken out."
  set blockages {}
}

# ROUTED WIRING
# Draws the same plan as the nets' routed wires, with the tree's rule, and
# takes the special wiring and mark off. As in the detailed router's own
# output, each segment, via and patch is a path of its own; extraction orders
# them into a tree. The drawing is the same because the plan reads only cells
# that no later step moves.
proc htree_wires::draw_routed {} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule htree_double]
  if {$rule eq "NULL"} {
    utl::error FLW 912 "The rule htree_double is not in the database."
  }
  set by_net {}
  foreach path [plan] {
    dict lappend by_net [[lindex $path 0] getName] $path
  }
  dict for {name net_paths} $by_net {
    set net [lindex [lindex $net_paths 0] 0]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearSpecial
    $net setNonDefaultRule $rule
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $net_paths {
      lassign $path - current start steps
      set last {}
      foreach step $steps {
        switch [lindex $step 0] {
          point {
            lassign $step - x y
            if {$last ne {} && $last ne [list $x $y]} {
              set layer [$tech findLayer $current]
              $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
              $encoder addPoint {*}$last
              $encoder addPoint $x $y
            }
            set last [list $x $y]
          }
          via {
            set via [$tech findVia [lindex $step 1]]
            set bottom [$via getBottomLayer]
            $encoder newPath $bottom ROUTED
            $encoder addPoint {*}$last
            $encoder addTechVia $via
            set top [[$via getTopLayer] getName]
            set current [expr {$current eq $top ? [$bottom getName] : $top}]
          }
          rect {
            lassign $step - rx0 ry0 rx1 ry1
            $encoder newPath [$tech findLayer $current] ROUTED
            $encoder addPoint {*}$last
            $encoder addRect $rx0 $ry0 $rx1 $ry1
          }
        }
      }
    }
    $encoder end
  }
  utl::info FLW 914 "H-tree: [dict size $by_net] nets turned into routed wiring."
}
