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
# of u_density0 reached 161 ps. The session times the slow corner worst, and
# on the worst pin the typical slew was 0.64 of the slow one (161 ps against
# 253 ps), so every clock buffer with a register pin over 0.22 ns at the slow
# corner, about 140 ps at typical, is mended: a smaller clkbuf takes the next
# size, and a clkbuf_16 gets a twin on the same input that drives the half of
# its loads on the side of the worst pin.
set clock_slew_ns 0.22
set next_size {clkbuf_1 clkbuf_2 clkbuf_2 clkbuf_4 clkbuf_4 clkbuf_8 clkbuf_8 clkbuf_16}
set worst_pin {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $clock_slew_ns} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver {}
  foreach net_iterm [$net getITerms] {
    if {[$net_iterm isOutputSignal]} {
      set driver [$net_iterm getInst]
    }
  }
  if {$driver eq {}} {
    continue
  }
  set name [$driver getName]
  if {![dict exists $worst_pin $name] || [lindex [dict get $worst_pin $name] 1] < $slew} {
    dict set worst_pin $name [list $iterm $slew]
  }
}

set clones 0
dict for {name worst} $worst_pin {
  lassign $worst worst_iterm slew
  set driver [$block findInst $name]
  set master [[$driver getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(clkbuf_[0-9]+)$} $master -> size]} {
    utl::warn FLW 955 "ECO: $name ($master) gives a clock slew of $slew ns, and is not mended."
    continue
  }
  if {[dict exists $next_size $size]} {
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[dict get $next_size $size]]
    $driver setDoNotTouch $held
    utl::info FLW 957 [format "ECO: clock buffer %s from %s to %s (%.3f ns)" $name $size [dict get $next_size $size] $slew]
    continue
  }

  # The loads are split at the median across the longer side of their box.
  set out_net [[$driver findITerm X] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $driver} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set first [lrange $loads 0 [expr {$half - 1}]]
  set moved [expr {[lsearch -exact -index 2 $first $worst_iterm] >= 0 ? $first : [lrange $loads $half end]}]
  set sum_x 0
  set sum_y 0
  foreach load $moved {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  set clone_name eco_clock_twin_$clones
  set clone [odb::dbInst_create $block [$driver getMaster] $clone_name]
  $clone setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  set clone_net [odb::dbNet_create $block ${clone_name}_net]
  $clone_net setSigType CLOCK
  [$clone findITerm X] connect $clone_net
  foreach load $moved {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $clone_net
  }
  incr clones
  utl::info FLW 958 [format "ECO: %s (%s, %.3f ns) shares %d of its %d loads with %s" \
    $name $size $slew [llength $moved] [llength $loads] $clone_name]
}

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
# The pclk pin is at the north-west corner, and its root buffer beside it
# drives one wire of about 1,450 um (half perimeter) down the west margin and
# along the band under lane 0 to the first buffer of the pclk tree near the
# centre: 1.218 ns of slew at that buffer's input at the slow corner. A
# clkbuf_16 in the west margin at the height of that band (60, 1,840 um),
# about 630 um along the wire from the root buffer and 820 um from the tree,
# splits the wire in two.
set pclk_net [$block findNet pclk_root_net]
if {$pclk_net eq "NULL"} {
  utl::error FLW 960 "ECO: the net pclk_root_net is not in the database."
}
set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] pclk_root_repeater]
$repeater setLocation 60000 1840000
$repeater setPlacementStatus PLACED
set repeater_net [odb::dbNet_create $block pclk_root_repeater_net]
$repeater_net setSigType CLOCK
set moved 0
foreach iterm [$pclk_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $repeater_net
    incr moved
  }
}
[$repeater findITerm A] connect $pclk_net
[$repeater findITerm X] connect $repeater_net
utl::info FLW 961 "ECO: pclk_root_repeater takes over the loads of pclk_root_net ($moved)."
global_connect
