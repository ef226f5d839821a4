# The flow sources this file inside a procedure, so the names that the
# procedures below share are declared global.
global delay_cell
set block [ord::get_db_block]

# DELAY CELLS
# The short stages are small clock buffers, the kind of cell of the lane's own
# tree. A chain in front of a unit root or an SRAM clock pin takes delay
# buffers of about 0.5 ns at the slow corner where it is long, to keep it
# short; how they follow the lane at the fast corner has not been measured.
set delay_cell sky130_fd_sc_hd__clkbuf_2
set register_cell sky130_fd_sc_hd__clkbuf_8
set long_cell sky130_fd_sc_hd__clkdlybuf4s25_1

# A leaf group is delayed only when it is more than this much ahead of the
# target, so that the registers of one unit keep the branches that the tree
# builder balanced for them wherever it can.
set leaf_tolerance 0.10

# A leaf group that launches a path with less setup than this keeps its
# arrival, because a stage of 0.2 to 0.4 ns ahead of it comes off that path
# (u_density3/select_result3 to cut_word, 0.525 ns in top-r12-2). The
# repairs after the tree aim at 0.35 ns.
set launch_limit 0.80

# LANE TARGET
set arrival_file $::env(LANE_CLOCK_ARRIVAL)
if {![file exists $arrival_file]} {
  utl::error FLW 803 "The lane clock arrival file $arrival_file does not exist."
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
  utl::error FLW 804 "$arrival_file has no slow corner figure."
}

# Clocks are propagated before the parasitics are estimated, because the
# estimate leaves out the nets of an ideal clock.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc arrival_range {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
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

# Collects the register and SRAM clock pins that a net reaches through clock
# buffers. The tree builder's dummy loads (inverters and buffers that drive
# nothing) are no sinks.
proc clock_sinks {net_name} {
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend sinks $pin
    } elseif {[regexp {__clk(buf|inv)} [$master getName]] && ![is_dummy_load $inst]} {
      lappend sinks {*}[clock_sinks [[[$inst getFirstOutput] getNet] getName]]
    }
  }
  return $sinks
}

# Inserts one delay stage in front of the given load pins of one net, at the
# first of them, and returns the input pin of the new stage.
proc add_delay_stage {pins cell name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin [lindex $pins 0]]
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if {[llength $pins] > 1} {
    set x 0
    set y 0
    foreach pin $pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set x [expr {$x + [$box xMin]}]
      set y [expr {$y + [$box yMin]}]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
  } elseif {[[$inst getMaster] isBlock]} {
    set pin_box [$iterm getBBox]
    set x [expr {[$pin_box xMin] <= [$box xMin] ? [$box xMin] - 10 * $dbu : min([$pin_box xMin], [$box xMax] + 5 * $dbu)}]
    set y [expr {[$pin_box yMax] >= [$box yMax] ? [$box yMax] + 5 * $dbu : ([$pin_box yMin] <= [$box yMin] ? [$box yMin] - 8 * $dbu : [$pin_box yMin])}]
  }

  # Each stage is held against repair, which also stops the next insertion
  # in front of it, so the hold is lifted around it.
  set net [get_nets -of_objects [lindex $pins 0]]
  set held [$inst isDoNotTouch]
  unset_dont_touch [get_cells -of_objects [lindex $pins 0]]
  set net_option [expr {[llength $pins] > 1 ? [list -net [get_full_name $net]] : {}}]
  set stage [insert_buffer -buffer_cell $cell {*}$net_option -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name]
  set stage [sta::sta_to_db_inst $stage]
  $stage rename $name
  [[$stage findITerm X] getNet] rename $name
  $stage setSourceType NETLIST

  # Each stage is placed on a free site at once, so that the chain is timed
  # with the wires that it will have.
  set master [$stage getMaster]
  place_clock_cell $stage [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
  set_dont_touch [get_cells $name]
  if {$held} {
    $inst setDoNotTouch 1
  }
  return [get_pins $name/A]
}

# Adds stages in front of the given load pins until the mean arrival of the
# sinks is within half a stage of the target, and returns the number of
# stages. Where a long cell is given, it is used while more than one and a
# half of its stages are still missing.
proc delay_to_target {pins sinks target name {long_cell {}}} {
  global delay_cell
  set mean [mean_arrival $sinks]
  set step 0.0
  set long_step 0.45
  set stages 0
  while {$target - $mean > $step / 2} {
    incr stages
    set cell [expr {$long_cell ne {} && $target - $mean > 1.5 * $long_step ? $long_cell : $delay_cell}]
    set pins [add_delay_stage $pins $cell ${name}_$stages]
    set previous $mean
    set mean [mean_arrival $sinks]
    if {$cell eq $long_cell} {
      set long_step [expr {$mean - $previous}]
    } else {
      set step [expr {$mean - $previous}]
    }
    if {$stages >= 40 || $mean <= $previous} {
      utl::error FLW 805 "The delay chain $name does not converge."
    }
  }
  return $stages
}

# Adds stages in front of the given load pins while the next stage keeps the
# sink at or before the limit, and returns the number of stages kept. The first
# stage may be a stronger cell, where it drives registers; it is taken to add
# 0.35 ns, about what a clkbuf_4 adds in front of 10 to 20 registers at the
# slow corner. Each further step is predicted from the last stage.
proc delay_to_limit {pins sink limit name {first_cell {}}} {
  global delay_cell
  set steps [dict create $delay_cell 0.17]
  set arrival [mean_arrival [list $sink]]
  set stages 0
  set cell [expr {$first_cell ne {} ? $first_cell : $delay_cell}]
  if {![dict exists $steps $cell]} {
    dict set steps $cell 0.25
  }
  while {$arrival + [dict get $steps $cell] <= $limit} {
    set loads $pins
    set pins [add_delay_stage $pins $cell ${name}_[expr {$stages + 1}]]
    set previous $arrival
    set arrival [mean_arrival [list $sink]]
    dict set steps $cell [expr {$arrival - $previous}]

    # A stage that takes the sink past the limit is taken out again.
    if {$arrival > $limit} {
      set stage [get_cells ${name}_[expr {$stages + 1}]]
      unset_dont_touch $stage
      remove_buffers $stage
      set pins $loads
      set arrival [mean_arrival [list $sink]]
      break
    }
    incr stages
    if {$stages >= 40 || $arrival <= $previous} {
      utl::error FLW 805 "The delay chain $name does not converge."
    }
    set cell $delay_cell
  }
  return $stages
}

# The worst setup of the paths that the registers of the given clock pins
# launch.
proc launch_slack {pins} {
  set worst {}
  foreach pin $pins {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc latest_of {pins} {
  set latest [lindex $pins 0]
  foreach pin $pins {
    if {[get_property $pin arrival_max_rise] > [get_property $latest arrival_max_rise]} {
      set latest $pin
    }
  }
  return $latest
}

set lane_pins [get_pins {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk}]
set lane_mean [mean_arrival $lane_pins]
set target [expr {$lane_mean + [dict get $lane_internal slow]}]
utl::info FLW 806 [format "Lane pins at %.3f ns and lane registers at %.3f ns on average (slow)" $lane_mean $target]

# UNIT DELAY
# Each unit root (flow/classifier_r12/tap_plan.tcl) is delayed at its input
# until its latest register is within the tolerance after the target. The
# stages stand at the tap, ahead of the unit's own tree, so that every
# register of the unit shares them.
set macro_pins {}
set root_stages 0
set leaf_stages 0
foreach root [lsort [lmap inst [$block getInsts] {
    expr {[regexp {^clock_\w+$} [$inst getName]] ? [$inst getName] : [continue]}}]] {
  set groups {}
  set registers {}
  foreach pin [clock_sinks $root] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $pin
    } else {
      dict lappend groups [[[[$iterm getNet] getFirstOutput] getInst] getName] $pin
      lappend registers $pin
    }
  }
  set start [arrival_range $registers]
  set root_chain [delay_to_target [get_pins $root/A] [list [latest_of $registers]] [expr {$target + $leaf_tolerance}] \
    ${root}_delay $long_cell]
  incr root_stages $root_chain

  # LEAF GROUPS
  # Each early group of registers gets stages of its own, between its tree
  # buffer and the registers. The hook after the global route puts a second
  # buffer beside a tree buffer with slow register pins, on the tree buffer's
  # input net, so a stage ahead of a tree buffer would drive both: in
  # top-r12-1 and top-r12-2 such stages took 1.0 to 1.2 ns.
  set delayed 0
  set kept 0
  dict for {driver pins} $groups {
    if {[mean_arrival $pins] >= $target - $leaf_tolerance} {
      continue
    }
    if {[launch_slack $pins] < $launch_limit} {
      incr kept
      continue
    }
    set stages [delay_to_limit $pins [latest_of $pins] [expr {$target + $leaf_tolerance}] leaf_delay_$driver \
      $register_cell]
    incr leaf_stages $stages
    incr delayed [expr {$stages > 0}]
  }
  utl::info FLW 807 [format "Unit %s: %d registers from %s, %d root stages, %d of %d leaf groups delayed and %d kept for setup, now %s" \
    [string range $root 6 end] [llength $registers] $start $root_chain $delayed [dict size $groups] $kept \
    [arrival_range $registers]]
}
utl::info FLW 808 "Delay stages: $root_stages ahead of unit roots, $leaf_stages ahead of leaf groups"

# SRAM CLOCK PINS
# The tree builder gives the SRAM clock pins a shorter tree than the
# registers, so each pin is delayed on its own to the same target.
foreach pin $macro_pins {
  set start [mean_arrival [list $pin]]
  set name sram_delay_[string map {/ _} [[[sta::sta_to_db_pin $pin] getInst] getName]]_[[[sta::sta_to_db_pin $pin] getMTerm] getName]
  set stages [delay_to_target [list $pin] [list $pin] $target $name $long_cell]
  utl::info FLW 809 [format "SRAM pin %s: from %.3f ns to %.3f ns with %d stages" \
    [get_full_name $pin] $start [mean_arrival [list $pin]] $stages]
}

detailed_placement
check_placement -verbose

source flow/lib/post_cts.tcl
source flow/lib/functional_summary.tcl
