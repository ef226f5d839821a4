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
global_connect
