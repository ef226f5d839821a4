set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc snap_down {value step} {
  return [expr {$value / $step * $step}]
}

# Orientation moves the origin, so the box is put at x, y after turning
proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  set box [$inst getBBox]
  lassign [$inst getLocation] origin_x origin_y
  $inst setLocation [expr {$origin_x + $x - [$box xMin]}] [expr {$origin_y + $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 910 [format "Placed %s (%s) %s at %.2f %.2f to %.2f %.2f" [$inst getName] \
    [[$inst getMaster] getName] $orient [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# MACROS BY MASTER
set lanes {}
set densities {}
set models {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "lane" && [regexp {u_lane([0-3])} $name -> index]} {
    dict set lanes $index $inst
  } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [regexp {u_density([0-3])} $name -> index]} {
    dict set densities $index $inst
  } elseif {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {model_([ab])} $name -> copy]} {
    dict set models $copy $inst
  }
}
if {[dict size $lanes] != 4 || [dict size $densities] != 4 || [dict size $models] != 2} {
  utl::error FLW 911 "Expected 4 lanes, 4 density and 2 model SRAMs, found [dict size $lanes], [dict size $densities] and [dict size $models]."
}

# LANES
# A 2x2 grid, each row flush with its core edge, with a channel of at most
# 25 um between west and east. Every lane turns its pin edge to the spine.
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set channel [snap_down [expr {25 * $dbu}] $site_width]
set west_x [snap_down [expr {[$core xMin] + ([$core dx] - 2 * $lane_width - $channel) / 2}] $site_width]
set east_x [expr {$west_x + $lane_width + $channel}]
set north_y [expr {[$core yMax] - $lane_height}]
set south_y [$core yMin]

foreach {index x y orient} [list 0 $west_x $north_y R0 1 $east_x $north_y MY 2 $west_x $south_y MX 3 $east_x $south_y R180] {
  place_fixed [dict get $lanes $index] $x $y $orient
}

# SRAM ROWS
# Each SRAM keeps at least 60 um from the core edge and from every other
# macro. The bands between the lanes and the SRAM rows are 100 um, and the
# strips beside the outer SRAMs 120 um, because the lanes' pins and the APB
# and cluster wires at the west end overflowed global routing at 60 um. The
# top edges sit 0.8 um above a multiple of 6.9 um, the offset that routed
# cleanly at the SRAM pins. North SRAMs are R0 and south SRAMs MX, so port 1
# faces the lane and port 0 the centre channel.
set lane_band [expr {100 * $dbu}]
set edge_strip [expr {120 * $dbu}]
set grid [expr {round(6.9 * $dbu)}]
set offset [expr {round(0.8 * $dbu)}]

proc grid_top {limit grid offset up} {
  set steps [expr {($limit - $offset) / $grid}]
  if {$up && $steps * $grid + $offset < $limit} {
    incr steps
  }
  return [expr {$steps * $grid + $offset}]
}

set north_top [grid_top [expr {$north_y - $lane_band}] $grid $offset 0]
set density_height [[[dict get $densities 0] getMaster] getHeight]
set model_height [[[dict get $models a] getMaster] getHeight]
set tallest [expr {max($density_height, $model_height)}]
set south_top [grid_top [expr {$south_y + $lane_height + $lane_band + $tallest}] $grid $offset 1]

set density_width [[[dict get $densities 0] getMaster] getWidth]
set model_width [[[dict get $models a] getMaster] getWidth]
set west_sram_x [expr {[$core xMin] + $edge_strip}]
set east_sram_x [expr {[$core xMax] - $edge_strip - $density_width}]
set model_x [snap_down [expr {([$core xMin] + [$core xMax] - $model_width) / 2}] $site_width]

foreach {inst x top orient} [list \
    [dict get $densities 0] $west_sram_x $north_top R0 \
    [dict get $models a]    $model_x     $north_top R0 \
    [dict get $densities 1] $east_sram_x $north_top R0 \
    [dict get $densities 2] $west_sram_x $south_top MX \
    [dict get $models b]    $model_x     $south_top MX \
    [dict get $densities 3] $east_sram_x $south_top MX] {
  place_fixed $inst $x [expr {$top - [[$inst getMaster] getHeight]}] $orient
}

# ROW GAPS
# The gaps between the SRAMs of a row carry the lanes' cluster and decision
# wires and the clock legs. Soft blockages keep the placer from filling them,
# which overflowed global routing at their mouths.
foreach {left right} [list [dict get $densities 0] [dict get $models a] [dict get $models a] [dict get $densities 1] \
                           [dict get $densities 2] [dict get $models b] [dict get $models b] [dict get $densities 3]] {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set gap_low [expr {max([$left_box yMin], [$right_box yMin])}]
  set gap_high [expr {min([$left_box yMax], [$right_box yMax])}]
  set blockage [odb::dbBlockage_create $block [$left_box xMax] $gap_low [$right_box xMin] $gap_high]
  $blockage setSoft
}
