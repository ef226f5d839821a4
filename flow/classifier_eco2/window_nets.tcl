# ROOM FOR THE ROUTER
# Kept wires near new cells are fixed obstacles to the changed nets: new cells
# legalized under kept met1 wires left the router shorts that it could not
# mend. Once a round has legalized its cells (patch_eco.tcl calls this from
# route_changes), two kinds of kept net are routed again with the changed
# ones: every signal net with a pin on a cell within ECO_PATCH_WINDOW_UM of a
# new cell, and every signal net whose wiring on li1 to met2 comes within
# ECO_WIRE_WINDOW_UM of one. Clock pins are left out of the first kind, so
# that a clock net is routed again only where its own wiring crosses a new
# cell (in eco-8 the last markers were shorts between new nets and kept
# met1 wires of clock leaf nets over new cells). The H-tree is special wiring
# through the round and is never routed again.
proc window_boxes {cells margin} {
  set boxes {}
  foreach cell $cells {
    set box [$cell getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

proc bucket_boxes {boxes bucket} {
  set buckets {}
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    for {set i [expr {$x_low / $bucket}]} {$i <= $x_high / $bucket} {incr i} {
      for {set j [expr {$y_low / $bucket}]} {$j <= $y_high / $bucket} {incr j} {
        dict lappend buckets "$i $j" $box
      }
    }
  }
  return $buckets
}

proc in_boxes {buckets bucket x_low y_low x_high y_high} {
  for {set i [expr {$x_low / $bucket}]} {$i <= $x_high / $bucket} {incr i} {
    for {set j [expr {$y_low / $bucket}]} {$j <= $y_high / $bucket} {incr j} {
      if {![dict exists $buckets "$i $j"]} {
        continue
      }
      foreach box [dict get $buckets "$i $j"] {
        lassign $box bx_low by_low bx_high by_high
        if {$x_high >= $bx_low && $x_low <= $bx_high && $y_high >= $by_low && $y_low <= $by_high} {
          return 1
        }
      }
    }
  }
  return 0
}

proc patch_window_nets {cells} {
  if {[llength $cells] == 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr {20 * $dbu}]
  set nets {}

  # Pins near new cells.
  set pin_buckets [bucket_boxes [window_boxes $cells [expr {round($::env(ECO_PATCH_WINDOW_UM) * $dbu)}]] $bucket]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![in_boxes $pin_buckets $bucket [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]
          && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        dict set nets [$net getName] 1
      }
    }
  }
  set pin_nets [dict size $nets]

  # Kept wires over new cells.
  set wire_buckets [bucket_boxes [window_boxes $cells [expr {round($::env(ECO_WIRE_WINDOW_UM) * $dbu)}]] $bucket]
  set low_layers {li1 met1 met2 mcon via}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [dict exists $nets [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set found 0
    while {!$found && [$itr getNextPath $path]} {
      while {[$itr getNextShape $shape]} {
        set layer [$shape cget -layer]
        if {$layer eq "NULL" || [$layer getName] ni $low_layers} {
          continue
        }
        set box [[$shape cget -shape] getBox]
        if {[in_boxes $wire_buckets $bucket [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          set found 1
          break
        }
      }
    }
    if {$found} {
      dict set nets [$net getName] 1
    }
  }
  lappend ::eco_reroute {*}[dict keys $nets]
  utl::info FLW 1105 "Patch: $pin_nets nets with pins near [llength $cells] new cells and\
    [expr {[dict size $nets] - $pin_nets}] more with wires over them are routed again."
}

