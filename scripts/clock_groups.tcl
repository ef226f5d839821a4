set verdict CLOCK-GROUPS

proc abort {message} {
  puts "FAIL $message"
  puts "$::verdict FAIL"
  exit 1
}

foreach name {GROUPS_DB GROUPS_LIBS GROUPS_SDC GROUPS_LANE_ARRIVAL PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
foreach file [concat $::env(GROUPS_DB) $::env(GROUPS_LIBS) $::env(GROUPS_SDC) $::env(GROUPS_LANE_ARRIVAL)] {
  if {![file readable $file]} {
    abort "cannot read $file"
  }
}
set path_count [expr {[info exists ::env(GROUPS_PATHS)] ? $::env(GROUPS_PATHS) : 20}]

# DESIGN
# Functional mode at the slow corner on placement parasitics.
foreach file $::env(GROUPS_LIBS) {
  read_liberty $file
}
read_db $::env(GROUPS_DB)
read_sdc $::env(GROUPS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# From the global route on, the H-tree's nets are special wiring, which the
# placement estimate skips, so their arrivals would read 1 ns early. The
# session takes the mark off to estimate them like every other net, and
# writes nothing back.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] && [$net getSigType] eq "CLOCK"} {
    $net clearSpecial
  }
}
estimate_parasitics -placement

# The port budgets count from the register nearest the mean arrival, which
# is chosen once the tree has its parasitics.
set ::clock_tree_built 1
read_sdc $::env(GROUPS_SDC)

# LANE REGISTERS
# The lane's registers are seen through its abstract: their arrival is the
# lane pin's plus the lane's own insertion from clock_arrival.txt.
set lane_internal {}
set file [open $::env(GROUPS_LANE_ARRIVAL)]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "LANE_CLOCK" && [lindex $line 1] eq "slow"} {
    set lane_internal [lrange $line 2 4]
  }
}
close $file
if {[llength $lane_internal] != 3} {
  abort "$::env(GROUPS_LANE_ARRIVAL) has no slow corner line"
}
lassign $lane_internal lane_mean lane_min lane_max

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# REGISTER GROUPS
proc top_group {name} {
  switch -glob -- $name {
    u_density* { return [lindex [split $name /] 0] }
    u_model/* { return "model store" }
    u_station* { return "stations" }
    u_registers/* { return "register block" }
    u_bridge/* { return "bridge" }
    u_counters/* { return "counters" }
    u_reset/* { return "reset stages" }
    default { return "other top" }
  }
}

proc clock_tap {pin} {
  set tap "-"
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne ""} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      break
    }
    set inst [get_cells -of_objects $driver]
    if {[regexp {^htree_tap_(\w+)$} [get_full_name $inst] -> tap]} {
      break
    }
    set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
    if {$input eq ""} {
      break
    }
    set net [get_nets -quiet -of_objects $input]
  }
  return $tap
}

set groups {}
set top_flops {}
set lane_pins {}
foreach clock {clk pclk} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {$master eq "lane"} {
      continue
    }
    set arrival [late_arrival $pin]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      abort "clock pin [get_full_name $pin] has no arrival"
    }
    if {[string match sky130_sram_* $master]} {
      set group "SRAM [top_group $name]"
    } else {
      set group [top_group $name]
      if {$clock eq "clk"} {
        lappend top_flops [list $arrival [get_full_name $pin]]
      }
    }
    if {$clock eq "pclk"} {
      set group "$group (pclk)"
    }
    dict lappend groups $group [list $arrival [clock_tap $pin]]
  }
}
foreach pin [get_pins -quiet {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk}] {
  lappend lane_pins [list [late_arrival $pin] [get_full_name [get_cells -of_objects $pin]]]
}
if {[llength $lane_pins] != 4} {
  abort "found [llength $lane_pins] lane clock pins, not 4"
}

puts [format "CLOCK %-24s %6s %8s %8s %8s %8s  %s" group pins min mean max spread taps]
foreach group [lsort [dict keys $groups]] {
  set rows [dict get $groups $group]
  set arrivals [lmap row $rows {lindex $row 0}]
  set taps [lsort -unique [lmap row $rows {lindex $row 1}]]
  set min [tcl::mathfunc::min {*}$arrivals]
  set max [tcl::mathfunc::max {*}$arrivals]
  puts [format "CLOCK %-24s %6d %8.3f %8.3f %8.3f %8.3f  %s" $group [llength $rows] $min \
          [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $max [expr {$max - $min}] [join $taps ,]]
}

# BOTH LEVELS
set pin_arrivals [lsort -real [lmap row $lane_pins {lindex $row 0}]]
set pin_min [lindex $pin_arrivals 0]
set pin_max [lindex $pin_arrivals end]
set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / 4}]
foreach row [lsort -index 1 $lane_pins] {
  puts [format "LANE %s clock pin %.3f ns, registers %.3f to %.3f ns, mean %.3f ns" [lindex $row 1] [lindex $row 0] \
          [expr {[lindex $row 0] + $lane_min}] [expr {[lindex $row 0] + $lane_max}] [expr {[lindex $row 0] + $lane_mean}]]
}
set top_arrivals [lsort -real [lmap row $top_flops {lindex $row 0}]]
set top_min [lindex $top_arrivals 0]
set top_max [lindex $top_arrivals end]
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
set earliest [expr {min($top_min, $pin_min + $lane_min)}]
set latest [expr {max($top_max, $pin_max + $lane_max)}]
puts [format "FIGURE top_flop_arrival_min_ns %.3f" $top_min]
puts [format "FIGURE top_flop_arrival_mean_ns %.3f" $top_mean]
puts [format "FIGURE top_flop_arrival_max_ns %.3f" $top_max]
puts [format "FIGURE top_flop_skew_ns %.3f" [expr {$top_max - $top_min}]]
puts [format "FIGURE lane_register_mean_ns %.3f" [expr {$pin_mean + $lane_mean}]]
puts [format "FIGURE lane_pin_spread_ns %.3f" [expr {$pin_max - $pin_min}]]
puts [format "FIGURE insertion_max_ns %.3f" $latest]
puts [format "FIGURE skew_both_levels_ns %.3f" [expr {$latest - $earliest}]]

# WORST SETUP PATHS
# A later search frees the path ends, so their names and slacks are read
# first. Launch is the late arrival at the launching clock pin and capture
# the early one at the capturing clock pin, both with their derates.
set worst {}
foreach end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  lappend worst [list [get_property $end slack] \
                   [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
proc clock_pin_of {name} {
  if {[get_ports -quiet $name] ne ""} {
    return ""
  }
  set inst [get_cells -of_objects [get_pins $name]]
  return [lindex [get_pins -of_objects $inst -filter "is_register_clock"] 0]
}
proc group_of {name} {
  if {[get_ports -quiet $name] ne ""} {
    return port
  }
  set inst [get_full_name [get_cells -of_objects [get_pins $name]]]
  if {[regexp {^(u_lane[0-3])/} $name -> lane]} {
    return $lane
  }
  return [top_group $inst]
}
puts [format "PATH %4s %7s %7s %7s  %s" rank slack launch capture "start -> end (groups)"]
set rank 0
foreach row [lrange [lsort -real -index 0 $worst] 0 [expr {$path_count - 1}]] {
  lassign $row slack start end
  incr rank
  set launch_pin [clock_pin_of $start]
  set capture_pin [clock_pin_of $end]
  set launch [expr {$launch_pin eq "" ? "-" : [format %.3f [get_property $launch_pin arrival_max_rise]]}]
  set capture [expr {$capture_pin eq "" ? "-" : [format %.3f [get_property $capture_pin arrival_min_rise]]}]
  puts [format "PATH %4d %7.3f %7s %7s  %s -> %s (%s -> %s)" $rank $slack $launch $capture \
          $start $end [group_of $start] [group_of $end]]
}
puts [format "FIGURE worst_setup_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts [format "FIGURE worst_hold_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts "$verdict PASS"
