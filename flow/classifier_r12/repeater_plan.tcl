source [file join [file dirname [info script]] repeater_sites.tcl]

namespace eval repeater_plan {
  variable cell sky130_fd_sc_hd__buf_16
  variable spacing_um 1000.0     ;# buf_16 to buf_16 at 0.4 ns, slow corner
  variable edge_offset_um 5.0    ;# repeater centre beyond a macro edge
  variable merge_um 300.0        ;# one repeater serves two macros closer than this
  variable group_um 300.0        ;# loads this close share the last repeater
  variable count 0
  variable chains {}
}

# Pin position, in database units. A macro pin is taken just outside the
# macro edge nearest to it, where its wire leaves the macro.
proc repeater_plan::position {term} {
  variable edge_offset_um
  set dbu [[ord::get_db_block] getDefUnits]
  set offset [expr {round($edge_offset_um * $dbu)}]
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set inst [$term getInst]
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set west [expr {$x - [$box xMin]}]
    set east [expr {[$box xMax] - $x}]
    set south [expr {$y - [$box yMin]}]
    set north [expr {[$box yMax] - $y}]
    set nearest [expr {min($west, $east, $south, $north)}]
    if {$nearest == $west} {
      set x [expr {[$box xMin] - $offset}]
    } elseif {$nearest == $east} {
      set x [expr {[$box xMax] + $offset}]
    } elseif {$nearest == $south} {
      set y [expr {[$box yMin] - $offset}]
    } else {
      set y [expr {[$box yMax] + $offset}]
    }
  }
  return [list $x $y]
}

# Stretches of a path (a list of corner points) that lie over a macro, as
# {from to macro} in database units along the path
proc repeater_plan::covered {path macros} {
  set stretches {}
  set start 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    foreach macro $macros {
      lassign $macro name mx0 my0 mx1 my1
      if {$ay == $by} {
        if {$ay <= $my0 || $ay >= $my1} {
          continue
        }
        set low [expr {max(min($ax, $bx), $mx0)}]
        set high [expr {min(max($ax, $bx), $mx1)}]
        set origin $ax
      } else {
        if {$ax <= $mx0 || $ax >= $mx1} {
          continue
        }
        set low [expr {max(min($ay, $by), $my0)}]
        set high [expr {min(max($ay, $by), $my1)}]
        set origin $ay
      }
      if {$high <= $low} {
        continue
      }
      set t0 [expr {$start + abs($low - $origin)}]
      set t1 [expr {$start + abs($high - $origin)}]
      lappend stretches [list [expr {min($t0, $t1)}] [expr {max($t0, $t1)}] $name]
    }
    set start [expr {$start + $length}]
  }
  return [lsort -integer -index 0 $stretches]
}

proc repeater_plan::covered_length {stretches} {
  set sum 0
  foreach stretch $stretches {
    set sum [expr {$sum + [lindex $stretch 1] - [lindex $stretch 0]}]
  }
  return $sum
}

proc repeater_plan::path_length {path} {
  set sum 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set sum [expr {$sum + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $sum
}

# The L-shaped path from a driver to a load with the least wire over macros.
# Paths round the SRAMs through the channels beside them were tried and
# crowded the centre channel (overflow 60 at the global route,
# repeaters-r12-7): the router finds its own way round a macro, and the
# global route stage's repair splits what it routes longer.
proc repeater_plan::best_path {from to macros} {
  lassign $from fx fy
  lassign $to tx ty
  set best {}
  foreach path [list [list $from [list $tx $fy] $to] [list $from [list $fx $ty] $to]] {
    set stretches [covered $path $macros]
    set cost [covered_length $stretches]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $path $stretches]
    }
  }
  return [lrange $best 1 end]
}

proc repeater_plan::point_at {path t} {
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$t <= $length} {
      return [list [expr {$ax + ($bx > $ax ? $t : ($bx < $ax ? -$t : 0))}] [expr {$ay + ($by > $ay ? $t : ($by < $ay ? -$t : 0))}]]
    }
    set t [expr {$t - $length}]
  }
  return [lindex $path end]
}

# Repeater positions along the path, as distances from the driver: one
# before each macro and one after it, a single one between two macros that
# lie close together, and more in any free stretch longer than the spacing.
# Also returns the stretches that one repeater drives over macros.
proc repeater_plan::chain {path stretches lead} {
  variable spacing_um
  variable edge_offset_um
  variable merge_um
  set dbu [[ord::get_db_block] getDefUnits]
  set offset [expr {round($edge_offset_um * $dbu)}]
  set spacing [expr {round($spacing_um * $dbu)}]
  set merge [expr {round($merge_um * $dbu)}]
  set length [path_length $path]

  # touching macros
  set spans {}
  foreach stretch $stretches {
    lassign $stretch t0 t1
    if {$spans ne {} && $t0 - [lindex $spans end 1] < 2 * $offset} {
      lset spans end 1 [expr {max($t1, [lindex $spans end 1])}]
    } else {
      lappend spans [list $t0 $t1]
    }
  }

  # macro edges
  set points {}
  set over {}
  if {$lead} {
    lappend points 0
  }
  foreach span $spans {
    lassign $span t0 t1
    set entry [expr {max($t0 - $offset, 0)}]
    set exit [expr {min($t1 + $offset, $length)}]
    if {$points ne {} && $entry - [lindex $points end] <= $merge} {
      set start [lindex $points end]
    } else {
      lappend points $entry
      set start $entry
    }
    lappend over [list $start $exit]
    lappend points $exit
  }

  # free stretches
  set filled {}
  set previous 0
  foreach t [concat $points [list $length]] {
    set gap [expr {$t - $previous}]
    if {$gap > $spacing && [list $previous $t] ni $over} {
      set pieces [expr {int(ceil(double($gap) / $spacing))}]
      for {set piece 1} {$piece < $pieces} {incr piece} {
        lappend filled [expr {$previous + $gap * $piece / $pieces}]
      }
    }
    lappend filled $t
    set previous $t
  }
  return [list [lrange $filled 0 end-1] $over]
}

# A repeater in the database, on the free slot nearest to the given point.
# A slot is one buf_16 wide and one row high, outside the macros and cells
# and inside the core. Buses take the same path, and 20 repeaters planned on one corner
# were legalized up to 38 um apart before the slots were kept.
proc repeater_plan::place_repeater {point} {
  variable cell
  variable count
  variable used
  variable offsets
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $cell]
  set width [$master getWidth]
  set height [$master getHeight]
  if {![info exists offsets]} {
    set offsets {}
    for {set column -8} {$column <= 8} {incr column} {
      for {set row -24} {$row <= 24} {incr row} {
        lappend offsets [list [expr {abs($column) * $width + abs($row) * $height}] $column $row]
      }
    }
    set offsets [lsort -integer -index 0 $offsets]

    # slots that placed cells take
    set used {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      set row [expr {[$box yMin] / $height}]
      for {set column [expr {[$box xMin] / $width}]} {$column * $width < [$box xMax]} {incr column} {
        dict set used $column,$row 1
      }
    }
  }
  lassign $point x y
  set column0 [expr {int(floor(double($x) / $width))}]
  set row0 [expr {int(floor(double($y) / $height))}]
  set macros [repeater_sites::macros]
  set site {}
  foreach offset $offsets {
    lassign $offset distance column row
    set column [expr {$column0 + $column}]
    set row [expr {$row0 + $row}]
    if {[dict exists $used $column,$row]} {
      continue
    }
    set x0 [expr {$column * $width}]
    set y0 [expr {$row * $height}]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x0 + $width > [$core xMax] || $y0 + $height > [$core yMax]} {
      continue
    }
    set clear 1
    foreach macro $macros {
      lassign $macro name mx0 my0 mx1 my1
      if {$x0 + $width > $mx0 && $x0 < $mx1 && $y0 + $height > $my0 && $y0 < $my1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set site [list $x0 $y0]
      dict set used $column,$row 1
      break
    }
  }
  if {$site eq {}} {
    set site [list [expr {$x - $width / 2}] [expr {$y - $height / 2}]]
  }
  set name planned_repeater_$count
  incr count
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$site
  $inst setPlacementStatus PLACED
  return $inst
}

proc repeater_plan::move_terms {terms net} {
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
}

# Buffers one group of loads of a net along the planned path. A group that
# holds an output port keeps the original net, whose name is the port's, and
# the driver with the other loads moves to a new net instead.
proc repeater_plan::buffer_group {net driver others group path points} {
  set block [ord::get_db_block]
  set repeaters {}
  foreach t $points {
    lappend repeaters [place_repeater [point_at $path $t]]
  }
  set nets {}
  foreach repeater [lrange $repeaters 1 end] {
    lappend nets [odb::dbNet_create $block [regsub {^planned_repeater_} [$repeater getName] planned_net_]]
  }
  set first_name [regsub {^planned_repeater_} [[lindex $repeaters 0] getName] planned_net_]
  set has_port 0
  foreach term $group {
    if {[string match *dbBTerm* $term]} {
      set has_port 1
    }
  }
  if {$has_port} {
    set head [odb::dbNet_create $block $first_name]
    move_terms [concat $driver $others] $head
    set chain_nets [concat [list $head] $nets [list $net]]
  } else {
    set tail [odb::dbNet_create $block $first_name]
    set chain_nets [concat [list $net] $nets [list $tail]]
    move_terms $group $tail
  }
  set index 0
  foreach repeater $repeaters {
    [$repeater findITerm A] connect [lindex $chain_nets $index]
    incr index
    [$repeater findITerm X] connect [lindex $chain_nets $index]
  }
  return $repeaters
}

# Nets once each, in the order of their names, so that repeater names do not
# depend on where the database keeps its objects
proc repeater_plan::by_name {nets} {
  set named {}
  foreach net $nets {
    dict set named [$net getName] $net
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

proc repeater_plan::driver_and_loads {net} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  return [list $driver $loads]
}

# Clock, supply and tie nets are left to the flow. Synthesis used clkbuf
# cells as data buffers too, so the clock nets are told by their type.
proc repeater_plan::plannable {net} {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN} || [$net isDoNotTouch]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 0
    }
    if {[$iterm isOutputSignal] && [regexp {sdlclkp|dlclkp|conb} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# One pass over the given nets. Returns the nets made or changed, which the
# next pass looks at again. A load is taken when both L-shaped paths to it
# cross a macro, or, with lead set, when either does. With lead set, a
# repeater is put beside the driver as well, and the path is the one that
# crosses less.
proc repeater_plan::pass {nets lead} {
  variable edge_offset_um
  variable group_um
  variable spacing_um
  variable chains
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set macros [repeater_sites::macros]
  set group_reach [expr {round($group_um * $dbu)}]
  set touched {}
  foreach net $nets {
    if {![plannable $net]} {
      continue
    }
    lassign [driver_and_loads $net] driver loads
    if {[llength $driver] != 1 || $loads eq {}} {
      continue
    }
    set from [position $driver]

    # loads beyond a macro
    set far {}
    set near {}
    foreach load $loads {
      set to [position $load]
      set horizontal [covered [list $from [list [lindex $to 0] [lindex $from 1]] $to] $macros]
      set vertical [covered [list $from [list [lindex $from 0] [lindex $to 1]] $to] $macros]
      if {($horizontal ne {} && $vertical ne {}) || ($lead && ($horizontal ne {} || $vertical ne {}))} {
        lappend far [list $load $to]
      } else {
        lappend near $load
      }
    }
    if {$far eq {}} {
      continue
    }

    # one chain for the first far load and the far loads near it
    lassign [lindex $far 0] first first_to
    set group {}
    set rest $near
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      lassign $entry load to
      if {abs([lindex $to 0] - [lindex $first_to 0]) + abs([lindex $to 1] - [lindex $first_to 1]) <= $group_reach} {
        lappend group $load
        set sum_x [expr {$sum_x + [lindex $to 0]}]
        set sum_y [expr {$sum_y + [lindex $to 1]}]
      } else {
        lappend rest $load
      }
    }
    set target [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    lassign [best_path $from $target $macros] path stretches
    lassign [chain $path $stretches $lead] points over

    # a repeater that drives the net already stands at the entry
    if {[string match *dbITerm* $driver] && [string match planned_repeater_* [[$driver getInst] getName]]
        && [lindex $points 0] < 4 * $dbu * $edge_offset_um} {
      set points [lrange $points 1 end]
    }
    if {$points eq {}} {
      continue
    }
    foreach span $over {
      set span_um [expr {([lindex $span 1] - [lindex $span 0]) / double($dbu)}]
      if {$span_um > $spacing_um} {
        utl::warn FLW 1132 [format "%s: %.0f um over macros between two repeater sites, over the %.0f um spacing." \
                                [$net getName] $span_um $spacing_um]
      }
    }
    set name [$net getName]
    set repeaters [buffer_group $net $driver $rest $group $path $points]
    lappend chains [list $name [lmap repeater $repeaters {$repeater getName}]]
    # the nets inside the chain are final
    lappend touched [[[lindex $repeaters 0] findITerm A] getNet] [[[lindex $repeaters end] findITerm X] getNet]
  }
  return [by_name $touched]
}

# Nets with a load that either L-shaped path from the driver reaches over a
# macro
proc repeater_plan::at_risk {nets} {
  set macros [repeater_sites::macros]
  set found {}
  foreach net $nets {
    if {![plannable $net]} {
      continue
    }
    lassign [driver_and_loads $net] driver loads
    if {[llength $driver] != 1} {
      continue
    }
    set from [position $driver]
    foreach load $loads {
      set to [position $load]
      if {[covered [list $from [list [lindex $to 0] [lindex $from 1]] $to] $macros] ne {}
          || [covered [list $from [list [lindex $from 0] [lindex $to 1]] $to] $macros] ne {}} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Nets with a pin over the slew or capacitance limit
proc repeater_plan::violators {} {
  set nets {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators
    foreach line [split [sta::redirect_string_end] "\n"] {
      if {[regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin_name]} {
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] == 1 && [[sta::sta_to_db_pin $pin] getNet] ne "NULL"} {
          lappend nets [[sta::sta_to_db_pin $pin] getNet]
        }
      }
    }
  }
  return [by_name $nets]
}
