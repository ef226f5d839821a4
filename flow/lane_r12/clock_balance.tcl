# CLOCK BALANCE
# The tree builder clocks the 195 word clock gates as macros, on a tree of
# their own that reaches them 1.98 to 2.43 ns after the pin at the slow
# corner, and below each gate three clkbuf_16 stages that add 0.92 ns with
# little spread. Registers then span 2.87 to 3.38 ns (lane-r12-1), and the 84
# free groups sit 0.09 ns ahead of the mean. Each gate gets the size, and an
# early one a clock buffer in front, that brings its registers' mean arrival
# closest to the mean of all registers; then each buffer below a gate and
# each free leaf buffer is sized the same way, with a buffer in front of an
# early free group that captures an input port. Groups that launch to an
# output port or end a scan chain are made as early as their sizes allow,
# which their 1.5 ns budget needs. A size is refused where a register clock
# pin's slew would pass the limit.
#
# lane-r12-10 left 57 register clock pins over the 150 ps limit at the
# typical corner after routing (up to 174 ps), all behind free leaf buffers
# that the balance had made clkbuf_4 or clkbuf_8 to slow early groups: those
# read 0.216 to 0.238 ns at the slow corner on placement parasitics here, and
# the clkbuf_16 leaves at most 0.132 ns. Free leaves now take clkbuf_8 or
# clkbuf_16 under a limit of 0.16 ns, and an early free group gets a buffer
# in front of its leaf instead. Output groups gain by being early only down
# to 0.15 ns ahead of the target, and a gate that stays late after sizing
# takes its clock from an earlier net of the gates' tree (in lane-r12-10 the
# gates of g_tree[5].g_word[1] and threshold_clock stayed 0.3 ns late).
source [file join [file dirname [info script]] port_registers.tcl]

# The flow sources this file inside a procedure, so the names that the
# procedures below share are declared global.
global leaf_pins output_groups input_groups balance_target clock_slew_limit capturing output_lead free_lag gated_set

set block [ord::get_db_block]
set gate_cells {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set leaf_cells {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_slew_limit 0.16 ;# slow corner on placement parasitics, for 0.15 ns at typical routed
set output_lead 0.15
# After routing, lane-r12-11's gated registers arrived 0.20 to 0.26 ns later
# than its free registers at the slow corner (3.34 to 3.36 ns against 3.08 to
# 3.15 ns by kind of leaf), where the placement estimate after the balance
# had them together (2.987 to 3.198 ns, 2% to 98%). Free groups are aimed
# that much later than the gated ones.
set free_lag 0.22
set gated_set {}

proc group_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc group_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

# The arrival that a leaf group is aimed at: the target, and for a free
# group the lag of the gated tree after routing on top.
proc aim {driver} {
  return [expr {$::balance_target + ([dict exists $::gated_set $driver] ? 0 : $::free_lag)}]
}

# Deviation of the groups from the target, where an output group gains twice
# by being early; a slew over the limit rules the size out.
proc cost {groups} {
  global balance_target clock_slew_limit leaf_pins output_groups
  set total 0.0
  foreach driver $groups {
    set pins [dict get $leaf_pins $driver]
    if {[group_slew $pins] > $clock_slew_limit} {
      return 1e9
    }
    set offset [expr {[group_mean $pins] - [aim $driver]}]
    if {[dict exists $output_groups $driver]} {
      # Twice the offset down to the lead, and dearer again beyond it.
      if {$offset >= -$::output_lead} {
        set total [expr {$total + 2 * $offset}]
      } else {
        set total [expr {$total - 3 * $::output_lead - $offset}]
      }
    } else {
      set total [expr {$total + abs($offset)}]
    }
  }
  return $total
}

# A swap drops the parasitics of the nets at the cell, which then read as
# bare pins (0.1 ns early at a gate), so each size is timed after a new
# estimate. That takes about a second, so only groups off the target by
# more than the tolerance are sized.
proc best_size {inst cells groups} {
  set best ""
  set best_cost ""
  foreach cell $cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set value [cost $groups]
    # Where every size passes the slew limit, the last (largest) is taken.
    if {$best eq "" || $value < $best_cost - 1e-6 || ($value >= 1e9 && $best_cost >= 1e9)} {
      set best $cell
      set best_cost $value
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  return $best
}

proc off_target {groups} {
  global balance_target leaf_pins output_groups
  foreach driver $groups {
    set offset [expr {[group_mean [dict get $leaf_pins $driver]] - [aim $driver]}]
    set early [expr {[dict exists $output_groups $driver] ? -$::output_lead - 0.04 : -0.04}]
    if {$offset > 0.04 || $offset < $early} {
      return 1
    }
  }
  return 0
}

# A stage in front of clock inputs of one net, beside the first of their
# cells, made by hand so that it can be taken out again.
proc add_stage {iterms cell prefix} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst ${prefix}_$count] ne "NULL" || [$block findNet ${prefix}_$count] ne "NULL"} {
    incr count
  }
  set name ${prefix}_$count
  set inst [[lindex $iterms 0] getInst]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  lassign [$inst getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  set net [[lindex $iterms 0] getNet]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$stage findITerm A] connect $net
  [$stage findITerm X] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  return $stage
}

proc remove_stage {stage iterms} {
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm X] getNet]
  foreach iterm $iterms {
    $iterm disconnect
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  foreach iterm $iterms {
    $iterm connect $input
  }
}

# Distance of some register clock pins from the target, or a large figure
# where their slew passes the limit.
proc pin_cost {pins} {
  global balance_target clock_slew_limit
  if {[group_slew $pins] > $clock_slew_limit} {
    return 1e9
  }
  return [expr {abs([group_mean $pins] - $balance_target - $::free_lag)}]
}

proc spread_report {label} {
  global leaf_pins
  set all {}
  dict for {driver pins} $leaf_pins {
    foreach pin $pins {
      lappend all [get_property $pin arrival_max_rise]
    }
  }
  set all [lsort -real $all]
  set count [llength $all]
  utl::info FLW 1150 [format "Clock balance, %s: %d registers, %.3f to %.3f ns, mean %.3f ns, 2%% to 98%% %.3f to %.3f ns." \
    $label $count [lindex $all 0] [lindex $all end] [expr {[tcl::mathop::+ {*}$all] / $count}] \
    [lindex $all [expr {$count * 2 / 100}]] [lindex $all [expr {$count * 98 / 100}]]]
  return [expr {[tcl::mathop::+ {*}$all] / $count}]
}

# LEAF GROUPS AND GATES
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set launching [output_registers]
set capturing [input_registers]
foreach {index clock} $::env(SCAN_CHAINS) {
  set chain_end [[[[$block findInst scan_out_buffer_$index] findITerm A] getNet] getFirstOutput]
  dict set launching [[$chain_end getInst] getName] 1
}
set input_groups {}
set leaf_pins {}
set output_groups {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set output [[$iterm getNet] getFirstOutput]
  if {$output eq "NULL"} {
    continue
  }
  set driver [$output getInst]
  dict lappend leaf_pins [$driver getName] $pin
  if {[dict exists $launching [[$iterm getInst] getName]]} {
    dict set output_groups [$driver getName] 1
  }
  if {[dict exists $capturing [[$iterm getInst] getName]]} {
    dict set input_groups [$driver getName] 1
  }
}
set gate_leaves {}
set buffer_leaves {}
dict for {driver pins} $leaf_pins {
  set inst [$block findInst $driver]
  set between {}
  for {set level 0} {$level < 4} {incr level} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      break
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
      dict lappend gate_leaves [$inst getName] $driver
      foreach buffer $between {
        dict lappend buffer_leaves $buffer $driver
      }
      break
    }
    lappend between [$inst getName]
  }
}
set balance_target [spread_report "after the tree"]

# FREE TREE
# The tree builder balances the free registers against the gates' tree with
# a chain of clkbuf_16 delay buffers ahead of the register tree's root, two
# or three of them (0.23 ns each) from one placement to the next. The chain
# is shortened until the free registers' mean lies nearest the gated
# registers' mean plus the routed lag; output and input groups are set apart
# below.
set gated_leaves [concat {*}[dict values $gate_leaves]]
foreach leaf $gated_leaves {
  dict set gated_set $leaf 1
}
set free_pins {}
set gated_pins {}
dict for {driver pins} $leaf_pins {
  if {$driver in $gated_leaves} {
    lappend gated_pins {*}$pins
  } else {
    lappend free_pins {*}$pins
  }
}
set removed 0
while {1} {
  set offset [expr {[group_mean $free_pins] - [group_mean $gated_pins] - $free_lag}]
  set delay ""
  set root [$block findInst clkbuf_regs_0_clk]
  if {$root ne "NULL"} {
    set driver [[[$root findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
      set delay [$driver getInst]
    }
  }
  if {$delay eq "" || $offset < 0.12} {
    break
  }
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  utl::info FLW 1151 [format "Clock balance: %s taken out, free registers %.3f ns late against the aim." \
    [$delay getName] $offset]
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  incr removed
  estimate_parasitics -placement
}
spread_report "$removed delay buffers taken out of the free tree"

# GATES
# Gates are sized first, which speeds the late ones. A gate whose registers
# are still more than 0.1 ns early then gets one clock buffer in front, of
# the size that brings them nearest the target, and keeps it only where that
# helps.
set sized 0
dict for {gate leaves} $gate_leaves {
  if {[off_target $leaves]} {
    best_size [$block findInst $gate] $gate_cells $leaves
    incr sized
  }
}
set balance_target [spread_report "$sized gates sized"]

# A gate whose registers are still more than 0.1 ns late at its largest
# size takes its clock from the net one or two levels up the gates' tree,
# where that brings them nearer the target by 0.02 ns or more.
set moved 0
dict for {gate leaves} $gate_leaves {
  set pins [concat {*}[lmap leaf $leaves {dict get $leaf_pins $leaf}]]
  if {[group_mean $pins] - $balance_target <= 0.1} {
    continue
  }
  set clock_input [[$block findInst $gate] findITerm CLK]
  set original [$clock_input getNet]
  set candidates {}
  set net $original
  for {set level 0} {$level < 2} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend candidates $net
  }
  set best [list $original [cost $leaves]]
  set before [lindex $best 1]
  foreach net $candidates {
    $clock_input disconnect
    $clock_input connect $net
    estimate_parasitics -placement
    set value [cost $leaves]
    if {$value < [lindex $best 1] - 0.02} {
      set best [list $net $value]
    }
  }
  $clock_input disconnect
  $clock_input connect [lindex $best 0]
  estimate_parasitics -placement
  if {[lindex $best 0] ne $original} {
    incr moved
    utl::info FLW 1154 [format "Clock balance: gate %s moved from %s to %s (cost %.3f to %.3f)." \
      $gate [$original getName] [[lindex $best 0] getName] $before [lindex $best 1]]
  }
}
spread_report "$moved late gates moved up the gates' tree"

set stage_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set staged 0
set kept 0
dict for {gate leaves} $gate_leaves {
  set offset [expr {[group_mean [concat {*}[lmap leaf $leaves {dict get $leaf_pins $leaf}]]] - $balance_target}]
  if {$offset >= -0.1} {
    continue
  }
  incr staged
  set before [cost $leaves]
  set clock_input [list [[$block findInst $gate] findITerm CLK]]
  set stage [add_stage $clock_input [lindex $stage_cells 0] clock_balance]
  best_size $stage $stage_cells $leaves
  if {[cost $leaves] < $before - 0.02} {
    incr kept
  } else {
    remove_stage $stage $clock_input
    estimate_parasitics -placement
  }
}
spread_report "$kept stages in front of $staged early gates"

# FREE LEAF BUFFERS
dict for {driver pins} $leaf_pins {
  set inst [$block findInst $driver]
  if {$driver ni $gated_leaves && [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]] &&
      ([off_target [list $driver]] || [group_slew $pins] > $clock_slew_limit)} {
    best_size $inst $leaf_cells [list $driver]
  }
}
estimate_parasitics -placement
spread_report "free leaf buffers sized"

# An input group that also launches to an output port gets a leaf buffer
# of its own for the registers that capture an input.
set staged 0
set kept 0
dict for {driver pins} $leaf_pins {
  if {$driver in $gated_leaves || ![dict exists $input_groups $driver]} {
    continue
  }
  set capture_pins {}
  foreach pin $pins {
    if {[dict exists $capturing [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      lappend capture_pins $pin
    }
  }
  if {[group_mean $capture_pins] - $balance_target - $free_lag >= -0.1} {
    continue
  }
  if {[dict exists $output_groups $driver]} {
    set clock_inputs [lmap pin $capture_pins {sta::sta_to_db_pin $pin}]
    set cells [lrange $stage_cells 1 end]
  } else {
    set clock_inputs [list [[$block findInst $driver] findITerm A]]
    set cells $stage_cells
  }
  incr staged
  set before [pin_cost $capture_pins]
  set stage [add_stage $clock_inputs [lindex $cells 0] clock_balance_input]
  set best ""
  foreach cell $cells {
    $stage swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set value [pin_cost $capture_pins]
    if {$best eq "" || $value < [lindex $best 1]} {
      set best [list $cell $value]
    }
  }
  $stage swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  if {[lindex $best 1] < $before - 0.02} {
    incr kept
  } else {
    remove_stage $stage $clock_inputs
  }
  estimate_parasitics -placement
}
spread_report "$kept stages in front of $staged early input groups"

# Any other free group more than 0.1 ns early (an output group more than
# 0.05 ns past its lead) gets a clock buffer in front of its leaf buffer,
# now that the leaf itself stays large for the slew.
set staged 0
set kept 0
dict for {driver pins} $leaf_pins {
  if {$driver in $gated_leaves || [dict exists $input_groups $driver]} {
    continue
  }
  set limit [expr {[dict exists $output_groups $driver] ? -$output_lead - 0.05 : -0.1}]
  if {[group_mean $pins] - $balance_target - $free_lag >= $limit} {
    continue
  }
  incr staged
  set before [cost [list $driver]]
  set clock_inputs [list [[$block findInst $driver] findITerm A]]
  set stage [add_stage $clock_inputs [lindex $stage_cells 0] clock_balance_free]
  best_size $stage $stage_cells [list $driver]
  if {[cost [list $driver]] < $before - 0.02} {
    incr kept
  } else {
    remove_stage $stage $clock_inputs
    estimate_parasitics -placement
  }
}
spread_report "$kept stages in front of $staged early free groups"

detailed_placement
estimate_parasitics -placement
spread_report "legalized"
