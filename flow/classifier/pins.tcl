source flow/lib/pins.tcl

# The lane grid is fixed by the macro placement that follows, so the pins are
# laid out from the same figures: the lane outline and the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lane_master [[ord::get_db] findMaster lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set spine_middle [expr {$core_bottom + $core_height / 2.0}]
set west_margin [expr {($core_width - 2.0 * $lane_width - 25.0) / 2.0}]
set pitch 2.72

# WEST: CLOCK, RESET AND CLUSTER INPUTS
# clk sits on the spine centre line, where the clock trunk starts. Lanes 0
# and 1 take their inputs above it and lanes 2 and 3 below.
place_pin_row {clk} left $spine_middle $pitch met3
place_pin_row {rst_n} left [expr {$spine_middle - 4 * $pitch}] $pitch met3
foreach {lane direction} {1 1 0 1 2 -1 3 -1} {
  set pins [concat "cluster${lane}_valid" [bus_bits cluster${lane}_word 63 0]]
  set group [expr {[llength $pins] * $pitch}]
  set slot [expr {$lane == 1 || $lane == 2 ? 0 : 1}]
  set start [expr {$spine_middle + $direction * (8 * $pitch + $slot * ($group + 4 * $pitch))}]
  if {$direction < 0} {
    set start [expr {$start - $group}]
  }
  place_pin_row $pins left $start $pitch met3
}

# EAST: DECISION OUTPUTS
foreach {lane direction} {1 1 0 1 2 -1 3 -1} {
  set pins [concat "decision${lane}_valid" [bus_bits decision${lane}_record 31 0]]
  set group [expr {[llength $pins] * $pitch}]
  set slot [expr {$lane == 1 || $lane == 2 ? 0 : 1}]
  set start [expr {$spine_middle + $direction * (4 * $pitch + $slot * ($group + 4 * $pitch))}]
  if {$direction < 0} {
    set start [expr {$start - $group}]
  }
  place_pin_row $pins right $start $pitch met3
}

# NORTH: APB ABOVE THE WEST MARGIN
set apb_pins [concat {pclk apb_presetn apb_psel apb_penable apb_pwrite} \
  [bus_bits apb_paddr 15 0] [bus_bits apb_pwdata 31 0] [bus_bits apb_prdata 31 0] \
  {apb_pready apb_pslverr}]
set apb_pitch [expr {($west_margin - 4.0) / [llength $apb_pins]}]
place_pin_row $apb_pins top [expr {$core_left + 2.0}] $apb_pitch met2

# SOUTH: SCAN BELOW THE SAME MARGIN
set scan_pins [concat {scan_en} [bus_bits scan_in 11 0] [bus_bits scan_out 11 0]]
set scan_pitch [expr {($west_margin - 4.0) / [llength $scan_pins]}]
place_pin_row $scan_pins bottom [expr {$core_left + 2.0}] $scan_pitch met2
