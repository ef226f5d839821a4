# Every legalization prints each cell that it moved further than
# REPEATER_MOVE_REPORT_UM, with the net that the cell drives and the macro
# under its start, and the largest move of the call. Hook scripts are
# sourced inside a proc, hence the global names, and a second source must
# not rename the wrapper over the original.
if {[info commands ::repeater_moves_legalize] eq ""} {
  rename ::detailed_placement ::repeater_moves_legalize
}

proc ::detailed_placement {args} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  incr ::repeater_move_calls
  set stage "detailed_placement call $::repeater_move_calls"
  if {[info exists ::repeater_move_stage]} {
    set stage $::repeater_move_stage
  }
  set report_um 50
  if {[info exists ::env(REPEATER_MOVE_REPORT_UM)]} {
    set report_um $::env(REPEATER_MOVE_REPORT_UM)
  }

  # POSITIONS BEFORE
  set macros {}
  foreach inst [$block getInsts] {
    set start([$inst getId]) [$inst getLocation]
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set result [::repeater_moves_legalize {*}$args]

  # MOVES
  set largest 0
  set largest_name -
  foreach inst [$block getInsts] {
    lassign $start([$inst getId]) x0 y0
    lassign [$inst getLocation] x1 y1
    set move [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    if {$move > $largest} {
      set largest $move
      set largest_name [$inst getName]
    }
    if {$move <= $report_um} {
      continue
    }

    # driven net
    set net_name -
    set length 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set net_name [$net getName]
        set box [$net getTermBBox]
        set length [expr {double([$box dx] + [$box dy]) / $dbu}]
        break
      }
    }

    # macro under the start
    set macro -
    foreach outline $macros {
      lassign $outline name x_min y_min x_max y_max
      if {$x0 >= $x_min && $x0 <= $x_max && $y0 >= $y_min && $y0 <= $y_max} {
        set macro $name
        break
      }
    }

    puts [list MOVE $stage [$inst getName] [[$inst getMaster] getName] \
            [format %.3f [expr {double($x0) / $dbu}]] [format %.3f [expr {double($y0) / $dbu}]] \
            [format %.3f [expr {double($x1) / $dbu}]] [format %.3f [expr {double($y1) / $dbu}]] \
            [format %.1f $move] $net_name [format %.1f $length] $macro]
  }
  puts [list LARGEST MOVE $stage [format %.1f $largest] $largest_name]

  # LIMIT
  if {[info exists ::env(REPEATER_MOVE_LIMIT_UM)] && $largest > $::env(REPEATER_MOVE_LIMIT_UM)} {
    utl::error FLW 1130 "Legalization moved $largest_name by [format %.1f $largest] um, over the limit of $::env(REPEATER_MOVE_LIMIT_UM) um."
  }
  return $result
}
