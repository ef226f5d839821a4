# DIE MARGINS BEYOND THE LANES
# Lanes 0 and 1 reach the core's upper edge and lanes 2 and 3 its lower edge.
# Between those edges and the die's lie strips of 10.88 um with no row, which
# the global router counted as free tracks. In top-27's first global route,
# seven nets from the west margin to lane 0's inputs (cluster words, a
# density cut and APB write data) went over lane 0 through the upper strip,
# and four scan nets through the lower strip. The routed wires of such nets
# ran about 1,100 um on met1 along a strip between repeaters in the west
# margin and in the centre channel, with two or three repeaters side by side
# at each end and none on the way, where no row lies. Five of those runs and
# the scan enable's missed the slew limit at sign-off (0.83 to 0.87 ns at the
# slow corner; 1.9 kOhm and 0.24 pF on one of them). Both strips are closed
# to routing on every layer over the width of the lanes, so that such nets
# take the spine, where their repeaters have rows.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane"} {
    lappend lane_boxes [$inst getBBox]
  }
}
if {[llength $lane_boxes] != 4} {
  utl::error FLW 986 "Found [llength $lane_boxes] lanes, not 4."
}
set x_min [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box xMin}]]
set x_max [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box xMax}]]
set y_low [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box yMin}]]
set y_high [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box yMax}]]
set strips [list [list $x_min $y_high $x_max [$die yMax]] [list $x_min [$die yMin] $x_max $y_low]]
set closed 0
foreach strip $strips {
  lassign $strip x0 y0 x1 y1
  if {$y1 <= $y0} {
    continue
  }
  foreach layer {met1 met2 met3 met4 met5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  incr closed
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 987 "Die margins beyond the lanes closed to routing: $closed strips from x [expr {$x_min / double($dbu)}] to [expr {$x_max / double($dbu)}] um."
