# The flow sources this file inside a procedure, so the names that the
# procedures below share are declared global.
global delay_cell
set block [ord::get_db_block]

# Each stage of the delay chains is a small clock buffer, the same kind of
# cell as the lane's own tree, so that a chain tracks the lane across corners.
set delay_cell sky130_fd_sc_hd__clkbuf_2
set register_cell sky130_fd_sc_hd__clkbuf_4

# LANE TARGET
# The lane's mean register arrival from its own pin, at the slow corner, as
# measured on the lane's clock tree database.
set arrival_file $::env(LANE_CLOCK_ARRIVAL)
if {![file exists $arrival_file]} {
  utl::error FLW 930 "The lane clock arrival file $arrival_file does not exist."
}
set lane_internal {}
set channel [open $arrival_file]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] eq "LANE_CLOCK"} {
    dict set lane_internal [lindex $line 1] [lindex $line 2]
  }
}
close $channel
if {![dict exists $lane_internal slow]} {
  utl::error FLW 931 "$arrival_file has no slow corner figure."
}

# Clocks are propagated before the parasitics are estimated, because the
# estimate leaves out the nets of an ideal clock.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# With both corners loaded, the late arrival is that of the slow corner.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# A clock buffer whose output drives nothing is a dummy load of the tree.
proc is_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
      return 0
    }
  }
  return 1
}

# Collects the clock pins that a net reaches through clock buffers.
proc clock_sinks {net_name} {
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend sinks $pin
    } elseif {![is_dummy_load $inst]} {
      lappend sinks {*}[clock_sinks [[[$inst getFirstOutput] getNet] getName]]
    }
  }
  return $sinks
}

# Inserts one delay stage in front of the given load pins of one net, near
# the first of them, and returns the input pin of the new stage.
proc add_delay_stage {pins cell name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin [lindex $pins 0]]
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if {[[$inst getMaster] isBlock]} {
    set pin_box [$iterm getBBox]
    set x [expr {[$pin_box xMin] <= [$box xMin] ? [$box xMin] - 10 * $dbu : min([$pin_box xMin], [$box xMax] + 5 * $dbu)}]
    set y [expr {[$pin_box yMax] >= [$box yMax] ? [$box yMax] + 5 * $dbu : ([$pin_box yMin] <= [$box yMin] ? [$box yMin] - 8 * $dbu : [$pin_box yMin])}]
  }

  # The H-tree's cells and nets are held against repair, which also stops
  # the buffer insertion, so the hold is lifted around it.
  set net [get_nets -of_objects [lindex $pins 0]]
  set held [$inst isDoNotTouch]
  set net_held [[sta::sta_to_db_net $net] isDoNotTouch]
  unset_dont_touch $net
  unset_dont_touch [get_cells -of_objects [lindex $pins 0]]
  set net_option [expr {[llength $pins] > 1 ? [list -net [get_full_name $net]] : {}}]
  set stage [insert_buffer -buffer_cell $cell {*}$net_option -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name]
  set stage [sta::sta_to_db_inst $stage]
  $stage rename $name
  [[$stage findITerm X] getNet] rename $name
  $stage setSourceType NETLIST
  set_dont_touch [get_cells $name]
  if {$held} {
    $inst setDoNotTouch 1
  }
  if {$net_held} {
    set_dont_touch $net
  }
  return [get_pins $name/A]
}

# Adds stages in front of the given load pins until the mean arrival of the
# sinks is within half a stage of the target, and returns the number of
# stages. The first stage may be a stronger cell, where it drives registers.
proc delay_to_target {pins sinks target name {first_cell {}}} {
  global delay_cell
  set mean [mean_arrival $sinks]
  set step 0.0
  set stages 0
  while {$target - $mean > $step / 2} {
    incr stages
    set cell [expr {$stages == 1 && $first_cell ne {} ? $first_cell : $delay_cell}]
    set pins [add_delay_stage $pins $cell ${name}_$stages]
    set previous $mean
    set mean [mean_arrival $sinks]
    set step [expr {$mean - $previous}]
    if {$stages >= 40 || $step <= 0.0} {
      utl::error FLW 934 "The delay chain $name does not converge."
    }
  }
  return $stages
}

set lane_pins [get_pins {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk}]
set lane_mean [mean_arrival $lane_pins]
set target [expr {$lane_mean + [dict get $lane_internal slow]}]
utl::info FLW 932 [format "Lane pins at %.3f ns and lane registers at %.3f ns on average (slow)" $lane_mean $target]

# SUBTREE DELAY
# The registers of a subtree are grouped by the tree buffer that drives them.
# Each subtree is first delayed at its root, ahead of the tap buffer, until
# its latest group reaches the lanes' mean register arrival, and every other
# group is then delayed ahead of its own buffer to the same target. The tree
# builder balances a subtree to no better than about 0.5 ns at this size.
set macro_pins {}
set leaf_stages 0
foreach tap {west east north_west north_east south_west south_east} {
  if {[$block findInst htree_tap_$tap] eq "NULL"} {
    utl::error FLW 933 "The H-tree has no tap $tap."
  }
  set groups {}
  foreach pin [clock_sinks htree_tap_$tap] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $pin
    } else {
      dict lappend groups [[[[$iterm getNet] getFirstOutput] getInst] getName] $pin
    }
  }
  set latest {}
  set registers {}
  dict for {driver pins} $groups {
    lappend registers {*}$pins
    if {$latest eq {} || [mean_arrival $pins] > [mean_arrival [dict get $groups $latest]]} {
      set latest $driver
    }
  }
  set start [mean_arrival $registers]
  set stages [delay_to_target [get_pins htree_tap_$tap/A] [dict get $groups $latest] $target htree_delay_$tap]

  # The chain's first stage is a load of the H-tree, so it is fixed beside
  # the tap buffer, with its input clear of the met4 straps. On a leg it has
  # its input on the leg's column, as the tap buffer has. At a crossbar end
  # it stands 12 um towards the centre, under the crossbar and off the legs.
  if {$stages > 0} {
    set tap_inst [$block findInst htree_tap_$tap]
    set tap_box [$tap_inst getBBox]
    set stage [$block findInst htree_delay_${tap}_$stages]
    set y [expr {([$tap_box yMin] + [$tap_box yMax]) / 2}]
    if {$tap in {west east}} {
      set toward [expr {$tap eq "west" ? 1 : -1}]
      set x [expr {([$tap_box xMin] + [$tap_box xMax]) / 2 + $toward * 12 * [$block getDbUnitsPerMicron]}]
    } else {
      set column [expr {[$tap_box xMin] + [input_offset [$tap_inst getMaster]]}]
      set x [expr {$column - [input_offset [$stage getMaster]] + [[$stage getMaster] getWidth] / 2}]
    }
    place_clock_cell $stage $x $y
  }

  # A tree buffer that drives registers only is delayed at its input. One
  # that also drives further buffers keeps them, and its registers get a
  # chain of their own.
  dict for {driver pins} $groups {
    set driver_inst [$block findInst $driver]
    set leaf 1
    foreach iterm [[[$driver_inst getFirstOutput] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [regexp {__clk(buf|inv)_} [[$load getMaster] getName]] && ![is_dummy_load $load]} {
        set leaf 0
      }
    }
    if {$leaf} {
      set input [get_pins -of_objects [get_cells $driver] -filter "direction == input"]
      incr leaf_stages [delay_to_target $input $pins $target htree_delay_$driver]
    } else {
      incr leaf_stages [delay_to_target $pins $pins $target htree_delay_$driver $register_cell]
    }
  }
  set arrivals {}
  foreach pin $registers {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  utl::info FLW 935 [format "Tap %s: %d registers in %d groups, mean %.3f ns before, %d root stages, now %.3f to %.3f ns" \
    $tap [llength $registers] [dict size $groups] $start $stages \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
utl::info FLW 937 "Delay stages ahead of tree buffers: $leaf_stages"

# SRAM CLOCK PINS
# The tree builder gives the SRAM clock pins a shorter tree than the
# registers, so each pin is delayed on its own to the same target.
foreach pin $macro_pins {
  set start [mean_arrival [list $pin]]
  set name htree_delay_[string map {/ _} [[[sta::sta_to_db_pin $pin] getInst] getName]]_[[[sta::sta_to_db_pin $pin] getMTerm] getName]
  set stages [delay_to_target [list $pin] [list $pin] $target $name]
  utl::info FLW 936 [format "SRAM pin %s: from %.3f ns to %.3f ns with %d stages" \
    [get_full_name $pin] $start [mean_arrival [list $pin]] $stages]
}

detailed_placement
check_placement -verbose

source flow/lib/post_cts.tcl
source flow/lib/functional_summary.tcl
