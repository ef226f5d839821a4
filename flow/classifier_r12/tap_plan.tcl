source flow/classifier/htree.tcl

# TAP PLAN
# The released tree sends every clock pin to its nearest tap, which split each
# density unit over two to four taps, so that its read-modify-write loops
# launched and captured on subtrees parting at the crossbar. Here every unit
# hangs from one tap through a root buffer of its own, and the tree builder
# balances each unit apart:
#   density units  crossbar end on their lane's side
#   model store    east crossbar end
#   bridge, reset stages, counters  west crossbar end
#   stations       their lane's leg end, input and output registers apart
# A density unit spreads from its SRAM to the centre channel and its own tree
# is 1.7 to 2.5 ns deep, which from a leg end (0.5 ns later than a crossbar
# end) ran past the lanes' register arrival. A station's output registers
# stand at the east edge for the east lanes, and one tree over a whole
# station spread 0.64 ns.
set block [ord::get_db_block]

set lane_legs {}
foreach leg {north_west north_east south_west south_east} {
  foreach iterm [[$block findNet htree_leg_$leg] getITerms] {
    if {[regexp {^htree_lane([0-3])$} [[$iterm getInst] getName] -> lane]} {
      dict set lane_legs $lane $leg
    }
  }
}
if {[dict size $lane_legs] != 4} {
  utl::error FLW 800 "Found the legs of [dict size $lane_legs] lanes, not 4."
}

proc unit_of {name} {
  if {[regexp {^u_(density[0-3]|counters)/} $name -> unit]} {
    return $unit
  }
  if {[regexp {^u_station([0-3])/(cluster|decision)_} $name -> lane part]} {
    return [expr {$part eq "cluster" ? "input" : "output"}]_station$lane
  }
  if {[string match u_model/* $name]} {
    return model
  }
  return control
}

proc tap_of {unit lane_legs} {
  if {[regexp {^(input|output)_station([0-3])$} $unit -> - lane]} {
    return [dict get $lane_legs $lane]
  }
  if {[regexp {^density([0-3])$} $unit -> lane]} {
    return [lindex [split [dict get $lane_legs $lane] _] end]
  }
  if {$unit eq "model"} {
    return east
  }
  return west
}

# SINKS BY UNIT
set taps {west east north_west north_east south_west south_east}
set unit_pins {}
foreach tap $taps {
  foreach iterm [[$block findNet htree_tap_$tap] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      dict lappend unit_pins [unit_of [[$iterm getInst] getName]] $iterm
    }
  }
}

# UNIT ROOTS
# Each root stands beside its tap buffer. The tree builder starts every
# unit's tree there, and the delay stages that bring the unit to the lanes'
# register arrival go in front of it.
foreach unit [lsort [dict keys $unit_pins]] {
  set tap [tap_of $unit $lane_legs]
  set tap_net [$block findNet htree_tap_$tap]
  set pins [dict get $unit_pins $unit]
  foreach iterm $pins {
    if {[$iterm getNet] ne $tap_net} {
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
  set loads {}
  foreach pin [get_pins -of_objects [get_nets htree_tap_$tap] -filter "direction == input"] {
    if {[sta::sta_to_db_pin $pin] in $pins} {
      lappend loads $pin
    }
  }
  set root [add_clock_buffer htree_tap_$tap $loads clock_$unit]
  set tap_box [[$block findInst htree_tap_$tap] getBBox]
  place_clock_cell $root [expr {([$tap_box xMin] + [$tap_box xMax]) / 2}] \
    [expr {([$tap_box yMin] + [$tap_box yMax]) / 2}]
  utl::info FLW 801 "Unit $unit: [llength $pins] clock pins on tap $tap"
}

detailed_placement
check_placement -verbose
