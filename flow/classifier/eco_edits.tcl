# NETS IN THE ROUTER'S LAST REPORT
# Any net that the detailed route's report names is routed again (top-10's
# route left a met5 short of net78 against VSS). A report line names each
# net as 'net:NAME'.
set block [ord::get_db_block]
set file [open $::env(ECO_ROUTE_DRC)]
set report_nets {}
while {[gets $file line] >= 0} {
  foreach word [regexp -all -inline {net:\S+} $line] {
    set name [string range $word 4 end]
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set report_nets $name 1
    }
  }
}
close $file
lappend ::eco_reroute {*}[dict keys $report_nets]
utl::info FLW 954 "ECO: [dict size $report_nets] nets of the router's report to route again: [dict keys $report_nets]"

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 150 ps at the typical corner; 15 pins
# of u_density0 reached 161 ps in top-13. The session times the slow corner
# worst, and on the worst pin the typical slew was 0.64 of the slow one (161
# ps against 253 ps), so every clock buffer with a register pin over 0.22 ns
# at the slow corner, about 140 ps at typical, is mended.
set ::clock_twin_slew_ns 0.22
set ::clock_twin_prefix eco_clock_twin
source [file join [file dirname [info script]] clock_twins.tcl]

# BUF_1 REPEATER CHAINS
# The slew repair before the global route strung chains of up to 20 buf_1
# repeaters on nets whose driver is a weak cell. Their loads of 2 to 9 fF
# show them side by side (the worst, on u_density0's path to cut_word[0],
# lies within 25 um), so each adds about 0.16 ns and no wire; that chain
# took 3.2 ns of the path that missed setup by 0.903 ns at sign-off. Every
# buf_1 repeater ('wire' in its name) in a chain of three or more is taken
# out, and the repairs below buffer the merged net again where its slew
# calls for it, with buf_1 left out of their choice.
proc is_repeater {inst} {
  expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__buf_1" && [string match *wire* [$inst getName]]}
}
proc next_repeater {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [is_repeater [lindex $loads 0]]} {
    return [lindex $loads 0]
  }
  return ""
}
set followed {}
foreach inst [$block getInsts] {
  if {[is_repeater $inst]} {
    set next [next_repeater $inst]
    if {$next ne ""} {
      dict set followed [$next getName] 1
    }
  }
}
set chain_buffers {}
set chain_links {}
set chains 0
foreach inst [$block getInsts] {
  if {![is_repeater $inst] || [dict exists $followed [$inst getName]]} {
    continue
  }
  set chain [list $inst]
  set next $inst
  while {[set next [next_repeater $next]] ne ""} {
    lappend chain $next
  }
  if {[llength $chain] >= 3} {
    incr chains
    set names [lmap link $chain {$link getName}]
    lappend chain_links $names
    lappend chain_buffers {*}$names
  }
}
utl::info FLW 959 "ECO: $chains buf_1 repeater chains of three or more, [llength $chain_buffers] buffers, are taken out."
# The buffers are taken out by hand, since the resizer's remove_buffers
# stopped the incremental global route (GRT-0703, no segment connects to the
# pin position): the chain's last net gives its loads to the chain's input
# net, and the buffers and their nets are deleted.
foreach chain $chain_links {
  set first [$block findInst [lindex $chain 0]]
  set last [$block findInst [lindex $chain end]]
  set in_net [[$first findITerm A] getNet]
  set out_net [[$last findITerm X] getNet]
  set dead_nets {}
  foreach name $chain {
    lappend dead_nets [[[$block findInst $name] findITerm X] getNet]
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $last} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  foreach name $chain {
    odb::dbInst_destroy [$block findInst $name]
  }
  foreach net $dead_nets {
    odb::dbNet_destroy $net
  }
}
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}

# PCLK ROOT WIRE
source [file join [file dirname [info script]] pclk_repeater.tcl]

# DIODES AT ANTENNA PINS
# The flow's antenna repair left one clock pin of top-31 over the met1 side
# area limit (u_density3/stage9_half, ratio 654 against 400) through four
# rounds, with its eight diodes placed 18 to 25 um away. Each gate pin that
# the routed layout still fails gets a diode on the nearest free sites of its
# own row or the rows beside it, so that the route reaches the diode first.
set report $::env(ECO_DIR)/eco_antennas_before.log
check_antennas -report_file $report
set file [open $report]
set antenna_pins {}
while {[gets $file line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net_name]} {
    set antenna_net $net_name
  } elseif {[regexp {^  Pin: +(\S+)} $line -> pin_name]} {
    dict set antenna_pins $pin_name $antenna_net
  }
}
close $file
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set dbu [$block getDbUnitsPerMicron]
set count 0
dict for {pin_name net_name} $antenna_pins {
  set slash [string last / $pin_name]
  set gate [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set net [$block findNet $net_name]
  if {$gate eq "NULL" || $net eq "NULL"} {
    utl::error FLW 908 "ECO: antenna pin $pin_name or its net $net_name is not in the database."
  }
  set gate_box [$gate getBBox]
  set pin_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - [$gate_box yMin]) > 2 * [$row_box dy]} {
      continue
    }
    set taken {}
    set window [odb::new_Rect [expr {$pin_x - 15 * $dbu}] [$row_box yMin] [expr {$pin_x + 15 * $dbu}] [$row_box yMax]]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]
          && [$box xMax] > [$window xMin] && [$box xMin] < [$window xMax]} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
    set site [[$row getSite] getWidth]
    set first [expr {[$row_box xMin] + ([$window xMin] - [$row_box xMin]) / $site * $site}]
    for {set x $first} {$x + [$diode_master getWidth] <= [$window xMax]} {incr x $site} {
      set free 1
      foreach span $taken {
        if {$x < [lindex $span 1] && $x + [$diode_master getWidth] > [lindex $span 0]} {
          set free 0
          break
        }
      }
      set distance [expr {abs($x - $pin_x) + abs([$row_box yMin] - [$gate_box yMin])}]
      if {$free && ($best eq {} || $distance < [lindex $best 0])} {
        set best [list $distance $x [$row_box yMin] [$row getOrient]]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 909 "ECO: no free site for a diode near $pin_name."
  }
  lassign $best distance x y orient
  set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$count]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect $net
  utl::info FLW 901 [format "ECO: diode at %.2f %.2f um for %s, %.2f um from its cell" \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $pin_name [expr {$distance / double($dbu)}]]
  incr count
}
utl::info FLW 913 "ECO: $count diodes for the pins that the antenna check fails."

# LONG NETS OF THE STRONGEST BUFFER
# In top-31 a buf_16 drove 410 um into the mouth of the channel beside the
# north-west SRAM and its loads saw 1.66 ns of slew, which resizing cannot
# mend. Each net with a pin over the slew limit whose driver is already a
# buf_16 gets a buf_8 halfway between its driver and the mean of its loads.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set long_nets {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__buf_16"} {
      dict set long_nets [$net getName] $iterm
    }
  }
}
set split 0
dict for {net_name driver} $long_nets {
  set net [$block findNet $net_name]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sum_x [expr {$sum_x + [$box xMin]}]
      set sum_y [expr {$sum_y + [$box yMin]}]
    }
  }
  set driver_box [[$driver getInst] getBBox]
  set x [expr {([$driver_box xMin] + $sum_x / double([llength $loads])) / 2 / $dbu}]
  set y [expr {([$driver_box yMin] + $sum_y / double([llength $loads])) / 2 / $dbu}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net_name -load_pins $loads -location [list $x $y] \
    -buffer_name eco_split_$split -net_name eco_split_$split
  utl::info FLW 1001 [format "ECO: %s split by a buf_8 at %.1f %.1f um" $net_name $x $y]
  incr split
}
global_connect
