# UNIT PLACES
# The plan (Floorplan) puts the APB block and the input stations at the west
# end of the centre channel, and the output stations at its east end. Global
# placement drew the APB registers and the stations towards their pins,
# into the band between the north-west SRAM and the lane above it, where
# lane pins, the SRAM's port 1 and the density logic already meet. The
# router then detoured 83 nets there by 2.5 to 20 times their half
# perimeter, up to 4.6 mm for a 248 um net (top-19).
#
# Before global placement, this script puts each unit's cells in rows in its
# box, in name order so that the bits of a bus sit together, and holds them
# FIRM, so that the placer places the rest around them as around a macro.
# flow/classifier/post_global_place.tcl releases them for legalisation and
# every later repair. The placer's own regions stopped with GPL-0304 on this
# design, and a second placement run around cells moved after the first did
# not converge (overflow held at 0.15 while the wire length rose by 80%).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The centre channel lies between the two SRAM rows.
set north_row_low {}
set south_row_high {}
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMin] + [$core dy] / 2} {
    lappend north_row_low [$box yMin]
  } else {
    lappend south_row_high [$box yMax]
  }
}
if {[llength $north_row_low] != 3 || [llength $south_row_high] != 3} {
  utl::error FLW 990 "Expected two rows of three SRAMs, found [llength $north_row_low] and [llength $south_row_high]."
}
set channel_low [tcl::mathfunc::max {*}$south_row_high]
set channel_high [tcl::mathfunc::min {*}$north_row_low]
set channel_middle [expr {($channel_low + $channel_high) / 2}]

# Boxes of 240 x 160 um at either end of the channel, flush with the core
# edge, about a third full with their units.
set box_width [expr {240 * $dbu}]
set box_height [expr {160 * $dbu}]
set unit_boxes [list \
  west [list [$core xMin] [expr {$channel_middle - $box_height / 2}] \
             [expr {[$core xMin] + $box_width}] [expr {$channel_middle + $box_height / 2}]] \
  east [list [expr {[$core xMax] - $box_width}] [expr {$channel_middle - $box_height / 2}] \
             [$core xMax] [expr {$channel_middle + $box_height / 2}]]]
set unit_members {
  west {u_registers/* u_station?/cluster_*}
  east {u_station?/decision_*}
}

set held {}
dict for {side patterns} $unit_members {
  lassign [dict get $unit_boxes $side] bx1 by1 bx2 by2
  set members {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $inst
        break
      }
    }
  }
  if {$members eq {}} {
    utl::error FLW 991 "No cells match the $side unit place ($patterns)."
  }
  # Rows from the box's lower left corner, on the site grid, with a gap
  # after each cell that leaves the box about half full.
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $by1 && [$row_box yMax] <= $by2 && [$row_box xMin] <= $bx1} {
      lappend rows [list [$row_box yMin] [$row getOrient] [$row_box xMin] [[$row getSite] getWidth]]
    }
  }
  if {$rows eq {}} {
    utl::error FLW 989 "No row lies inside the $side unit place."
  }
  set rows [lsort -integer -index 0 $rows]
  set row_index 0
  lassign [lindex $rows 0] y orient row_x site_width
  set x_start [expr {$row_x + ($bx1 - $row_x + $site_width - 1) / $site_width * $site_width}]
  set x $x_start
  set area 0
  set named {}
  foreach inst $members {
    lappend named [list [$inst getName] $inst]
  }
  foreach pair [lsort -dictionary -index 0 $named] {
    set inst [lindex $pair 1]
    set master [$inst getMaster]
    set width [$master getWidth]
    if {$x + $width > $bx2} {
      incr row_index
      if {$row_index >= [llength $rows]} {
        utl::error FLW 994 "The $side unit place is full after [llength $held] cells."
      }
      lassign [lindex $rows $row_index] y orient row_x site_width
      set x $x_start
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    set area [expr {$area + double($width) * [$master getHeight]}]
    set x [expr {$x + 2 * $width}]
  }
  utl::info FLW 992 [format "%s unit place: %d cells, %.0f um2, in %.1f %.1f to %.1f %.1f (%.0f%% of the box)." \
    $side [llength $members] [expr {$area / $dbu / $dbu}] [expr {$bx1 / double($dbu)}] [expr {$by1 / double($dbu)}] \
    [expr {$bx2 / double($dbu)}] [expr {$by2 / double($dbu)}] \
    [expr {100.0 * $area / (double($bx2 - $bx1) * ($by2 - $by1))}]]
}

set ::unit_place_cells $held
