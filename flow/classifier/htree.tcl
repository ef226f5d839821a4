source flow/lib/tie_padding.tcl

# The flow sources this file inside a procedure, so the names that the
# procedures below share are declared global.
global clock_cell htree_fixed htree_keepout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set clock_cell sky130_fd_sc_hd__clkbuf_16 ;# strongest clock buffer, for about 600 um of wire a stage
set clock_master [[ord::get_db] findMaster $clock_cell]

# Buffers along the trunk are spaced so that no buffer drives more than this
# much wire, which keeps the slew on the long met5 runs near that of a leg.
set segment_limit 700.0

# Offset of a cell's input pin centre from its left edge.
proc input_offset {master} {
  set box [lindex [[lindex [[$master findMTerm A] getMPins] 0] getGeometry] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free sites are looked up against every cell that legalization cannot move:
# taps, macros and the tree's own buffers.
proc fixed_cells_by_row {block} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $rows
}

# Puts a cell with its centre as near (x, y) as the rows allow, on a site that
# no fixed cell covers, and fixes it there as FIRM.
proc place_clock_cell {inst x y} {
  global htree_fixed htree_keepout
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set input [input_offset $master]
  set best {}
  set best_distance {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y + [$row_box dy] / 2 - $y) > 40 * [$row_box dy]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set start [expr {[$row_box xMin] + ($x - $width / 2 - [$row_box xMin]) / $site_width * $site_width}]
    set taken [expr {[dict exists $htree_fixed $row_y] ? [dict get $htree_fixed $row_y] : {}}]
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        if {$candidate < [$row_box xMin] || $candidate + $width > [$row_box xMax]} {
          continue
        }
        set free 1
        foreach span $taken {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        foreach span $htree_keepout {
          if {$candidate + $input > [lindex $span 0] && $candidate + $input < [lindex $span 1]} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        set distance [expr {abs($candidate + $width / 2 - $x) + abs($row_y + [$row_box dy] / 2 - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best [list $candidate $row_y [$row getOrient]]
          set best_distance $distance
        }
        break
      }
      if {$best_distance ne {} && $step * $site_width > $best_distance} {
        break
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 920 "No free site for [$inst getName] near [microns $x] [microns $y]."
  }
  lassign $best site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  dict lappend htree_fixed $site_y [list $site_x [expr {$site_x + $width}]]
  return $inst
}

# Inserts a clock buffer in front of the given loads of a net (all its loads
# when none are given) and names the buffer and the net it now drives.
proc add_clock_buffer {net_name loads name} {
  global clock_cell
  if {[llength $loads] == 0} {
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      if {[get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
  }
  set net_option [expr {[llength $loads] > 1 ? [list -net $net_name] : {}}]
  set inst [insert_buffer -buffer_cell $clock_cell {*}$net_option -load_pins $loads -buffer_name $name -net_name $name]
  set inst [sta::sta_to_db_inst $inst]
  $inst rename $name
  [[$inst findITerm X] getNet] rename $name

  # Clock tree synthesis skips a net driven by a clock buffer that timing
  # repair inserted, so the tree's buffers are marked as netlist cells.
  $inst setSourceType NETLIST
  return $inst
}

# CLOCK PIN
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
  utl::error FLW 921 "The design has no clk port."
}
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
lassign [box_centre $port_box] port_x spine_y
if {[$port_box xMin] != [$die xMin]} {
  utl::error FLW 922 "clk is not on the west edge."
}

# LANE CLOCK PINS
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane" && [regexp {^u_lane([0-3])$} [$inst getName] -> index]} {
    dict set lane_pins $index [$inst findITerm clk]
  }
}
if {[dict size $lane_pins] != 4} {
  utl::error FLW 923 "Expected four lane clock pins, found [dict size $lane_pins]."
}
set columns {}
set leg_ends {}
dict for {index iterm} $lane_pins {
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  dict lappend columns [expr {$pin_x < [$die xCenter] ? "west" : "east"}] $pin_x
  dict set leg_ends $index [list $pin_x $pin_y]
}
foreach side {west east} {
  lassign [dict get $columns $side] first second
  if {[llength [dict get $columns $side]] != 2 || $first != $second} {
    utl::error FLW 924 "The $side lane clock pins do not share one column."
  }
  dict set columns $side $first
}

# The crossbar ends lie on the lane centre columns, so the centre is taken
# midway between them. It must be the die centre within one site.
set centre_x [expr {([dict get $columns west] + [dict get $columns east]) / 2}]
if {abs($centre_x - [$die xCenter]) > 460} {
  utl::error FLW 925 "The lane columns are not symmetric about the die centre."
}
utl::info FLW 926 [format "H-tree: clk at y %.2f, centre at x %.2f, columns at x %.2f and %.2f" \
  [microns $spine_y] [microns $centre_x] [microns [dict get $columns west]] [microns [dict get $columns east]]]

# MET4 STRAPS
# Each input pin of the tree's buffers is reached by a via stack up to met4
# (flow/classifier/htree_wires.tcl), which must stand clear of the met4
# straps with the via down from a met5 arm, so no buffer is placed with its
# input within 1.1 um of one.
set htree_keepout {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met4"} {
        lappend htree_keepout [list [expr {[$box xMin] - 1100}] [expr {[$box xMax] + 1100}]]
      }
    }
  }
}

# TRUNK
set htree_fixed [fixed_cells_by_row $block]
set root_x [expr {[$core xMin] + 5 * $dbu}]
set buffer [add_clock_buffer clk {} htree_root]
place_clock_cell $buffer $root_x $spine_y
set htree_cells [list htree_root]
set htree_nets [list clk htree_root]

set trunk_length [microns [expr {$centre_x - $root_x}]]
set repeaters [expr {int(ceil($trunk_length / $segment_limit)) - 1}]
set trunk htree_root
for {set index 1} {$index <= $repeaters} {incr index} {
  set x [expr {$root_x + ($centre_x - $root_x) * $index / ($repeaters + 1)}]
  set buffer [add_clock_buffer $trunk {} htree_trunk_$index]
  place_clock_cell $buffer $x $spine_y
  lappend htree_cells htree_trunk_$index
  lappend htree_nets htree_trunk_$index
  set trunk htree_trunk_$index
}

# TAPS
# Every register and SRAM clock pin of the top goes to the nearest of six
# taps: the two crossbar ends and the four leg ends.
set north_y [lindex [dict get $leg_ends 0] 1]
set south_y [lindex [dict get $leg_ends 2] 1]
set taps [dict create \
  west       [list [dict get $columns west] $spine_y] \
  east       [list [dict get $columns east] $spine_y] \
  north_west [list [dict get $columns west] $north_y] \
  north_east [list [dict get $columns east] $north_y] \
  south_west [list [dict get $columns west] $south_y] \
  south_east [list [dict get $columns east] $south_y]]
set tap_loads [dict create west {} east {} north_west {} north_east {} south_west {} south_east {}]
set lane_loads {}
foreach pin [get_pins -of_objects [get_nets $trunk] -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  set lane [lsearch -exact [dict values $lane_pins] $iterm]
  if {$lane >= 0} {
    dict set lane_loads [lindex [dict keys $lane_pins] $lane] $pin
    continue
  }
  lassign [box_centre [$iterm getBBox]] x y
  set nearest {}
  dict for {tap point} $taps {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$nearest eq {} || $distance < $nearest_distance} {
      set nearest $tap
      set nearest_distance $distance
    }
  }
  dict lappend tap_loads $nearest $pin
}
if {[dict size $lane_loads] != 4} {
  utl::error FLW 927 "The clock net reaches [dict size $lane_loads] lane pins, not 4."
}
dict for {tap loads} $tap_loads {
  if {[llength $loads] == 0} {
    utl::error FLW 928 "Tap $tap has no clock pins."
  }
  utl::info FLW 929 [format "H-tree tap %s: %d clock pins" $tap [llength $loads]]
}

# CENTRE, CROSSBAR AND LEGS
# Two buffers at the centre drive one crossbar arm each, and two at each
# crossbar end one leg each, so that every stage drives about 600 um of wire.
# The west and east halves carry the same loads.
foreach side {west east} north {0 1} south {2 3} {
  set column [dict get $columns $side]
  set half_loads [list [dict get $lane_loads $north] [dict get $lane_loads $south]]
  foreach tap [list $side north_$side south_$side] {
    lappend half_loads {*}[dict get $tap_loads $tap]
  }
  set buffer [add_clock_buffer $trunk $half_loads htree_centre_$side]
  place_clock_cell $buffer $centre_x $spine_y
  lappend htree_cells htree_centre_$side
  lappend htree_nets htree_centre_$side

  foreach lane [list $north $south] leg [list north_$side south_$side] direction {-1 1} {
    set leg_loads [concat [list [dict get $lane_loads $lane]] [dict get $tap_loads $leg]]
    set buffer [add_clock_buffer htree_centre_$side $leg_loads htree_leg_$leg]
    place_clock_cell $buffer $column $spine_y
    lappend htree_cells htree_leg_$leg
    lappend htree_nets htree_leg_$leg

    # The leg ends in a buffer right at the lane's clock pin. The leg's own
    # loads have their inputs on the leg's column, so that each drops from it.
    lassign [dict get $leg_ends $lane] pin_x pin_y
    set on_column [expr {$pin_x - [input_offset $clock_master] + [$clock_master getWidth] / 2}]
    set buffer [add_clock_buffer htree_leg_$leg [list [dict get $lane_loads $lane]] htree_lane$lane]
    place_clock_cell $buffer $on_column [expr {$pin_y + $direction * [$clock_master getHeight]}]
    lappend htree_cells htree_lane$lane
    lappend htree_nets htree_lane$lane

    set buffer [add_clock_buffer htree_leg_$leg [dict get $tap_loads $leg] htree_tap_$leg]
    place_clock_cell $buffer $on_column [expr {$pin_y + 3 * $direction * [$clock_master getHeight]}]
    lappend htree_cells htree_tap_$leg
  }

  set buffer [add_clock_buffer htree_centre_$side [dict get $tap_loads $side] htree_tap_$side]
  place_clock_cell $buffer $column $spine_y
  lappend htree_cells htree_tap_$side
}

# PCLK ROOT
# The tree builder puts the root of the pclk tree among its registers, about
# 600 um from the pin, and the pin's own driver then took that wire with a
# 2.4 ns slew. A buffer at the pin drives it instead, and the pclk tree is
# built below this buffer.
set apb_port [$block findBTerm pclk]
if {$apb_port eq "NULL"} {
  utl::error FLW 939 "The design has no pclk port."
}
lassign [box_centre [[lindex [$apb_port getBPins] 0] getBBox]] apb_x apb_y
set buffer [add_clock_buffer pclk {} pclk_root]
place_clock_cell $buffer $apb_x [expr {$apb_y - 4 * [$clock_master getHeight]}]
lappend htree_cells pclk_root

# PROTECTION, RULE AND LAYERS
# The tap nets are left free, because clock tree synthesis builds the top's
# own subtrees below them. The lane stubs drop to the met2 pins, so they keep
# the default rule.
set_dont_touch [get_cells $htree_cells]
set_dont_touch [get_nets $htree_nets]
create_ndr -name htree_double -width {li1:met3 *1 met4:met5 *2} -spacing {li1:met3 *1 met4:met5 *2}
set rule [$block findNonDefaultRule htree_double]
foreach name $htree_nets {
  if {![string match htree_lane* $name]} {
    [$block findNet $name] setNonDefaultRule $rule
  }
}

# The wires of the trunk, the crossbar and the legs are drawn before the
# global route (flow/classifier/htree_wires.tcl).

detailed_placement
check_placement -verbose
