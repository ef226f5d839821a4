# Places a row of pins along one die edge, on the layer's own track grid.
# A bus is given as a list of bit names, so the order along the edge is the
# order of the list.
proc place_pin_row {pins edge start pitch layer_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set units [$block getDbUnitsPerMicron]
  set track_pitch [expr {double([$layer getPitch]) / $units}]
  set track_offset [expr {double([$layer getOffset]) / $units}]
  set width [expr {double([$layer getWidth]) / $units}]

  set position $start
  foreach pin $pins {
    set snapped [expr {$track_offset + $track_pitch * round(($position - $track_offset) / $track_pitch)}]
    switch $edge {
      bottom { set location [list $snapped [expr {[$die yMin] / double($units)}]] }
      top    { set location [list $snapped [expr {[$die yMax] / double($units)}]] }
      left   { set location [list [expr {[$die xMin] / double($units)}] $snapped] }
      right  { set location [list [expr {[$die xMax] / double($units)}] $snapped] }
    }
    if {$edge in {bottom top}} {
      set size [list $width 1.0]
    } else {
      set size [list 1.0 $width]
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc bus_bits {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
