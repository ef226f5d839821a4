set verdict DIAGNOSIS

proc abort {message} {
  puts "FAIL $message"
  puts "$::verdict FAIL"
  exit 1
}

foreach name {DIAG_VIEW DIAG_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
set view $::env(DIAG_VIEW)

# VIEW
# The flat view is the flat timing check's own loader. A level alone is read
# as sign-off reads it: its netlist, its parasitics and its functional SDC,
# with the lane abstract at the top.
if {$view eq "flat"} {
  source [file join [file dirname [info script]] flat_view.tcl]
} elseif {$view in {lane top}} {
  foreach name {DIAG_LIBS DIAG_NETLIST DIAG_SPEF DIAG_SDC DIAG_DESIGN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      abort "$name is not set"
    }
  }
  foreach file [concat $::env(DIAG_LIBS) $::env(DIAG_NETLIST) $::env(DIAG_SPEF) $::env(DIAG_SDC)] {
    if {![file readable $file]} {
      abort "cannot read $file"
    }
  }
  foreach lib $::env(DIAG_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(DIAG_NETLIST)
  link_design -no_black_boxes $::env(DIAG_DESIGN)
  read_spef $::env(DIAG_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(DIAG_SDC)
  set_propagated_clock [all_clocks]
} else {
  abort "DIAG_VIEW is $view, not flat, lane or top"
}
sta::find_timing_cmd 1

# REGISTER GROUPS
# Spine registers go by their unit, lane registers by the block of the lane
# that holds them. Lane blocks named in the plan: the node registers (behind
# clock gates), the trees, the input and decision ports and the score adder.
proc lane_group {name} {
  switch -glob -- $name {
    u_node_registers/* { return "node registers" }
    g_tree* { return "trees" }
    u_lane_input/* { return "input port" }
    u_decision/* { return "decision port" }
    u_score_adder/* { return "score adder" }
    u_pileup_correction/* { return "pileup correction" }
    u_lane_parameters/* { return "parameters" }
    energy_stage* - tag_stage* - score_stage* - valid_stage* - em_like_stage* { return "pipeline stages" }
    broadcast_* { return "broadcast" }
    default { return "other lane" }
  }
}

proc top_group {name} {
  switch -glob -- $name {
    u_density* { return [lindex [split $name /] 0] }
    u_model/* { return "model store" }
    u_station* { return "stations" }
    u_registers/* { return "register block" }
    u_bridge/* { return "bridge" }
    u_counters/* { return "counters" }
    default { return "other top" }
  }
}

proc register_group {name} {
  if {$::view eq "lane"} {
    return [lane_group $name]
  }
  if {[regexp {^(u_lane[0-3])/(.*)$} $name -> lane rest]} {
    return "lane: [lane_group $rest]"
  }
  return [top_group $name]
}

# The clock path to a pin, as a list of pins from the clock source.
proc clock_path_pins {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return {}
  }
  return [lreverse [$path pins]]
}

proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Buffer levels and the H-tree tap on a clock path, and whether a clock gate lies on it.
proc clock_path_shape {pins} {
  set levels 0
  set tap "-"
  set gated 0
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    incr levels
    if {[string match *dlclkp* $cell]} {
      set gated 1
    }
    if {[regexp {(^|/)htree_tap_(\w+)$} [get_full_name $inst] -> - name]} {
      set tap $name
    }
  }
  return [list $levels $tap $gated]
}

# CLOCK ARRIVAL BY GROUP
set by_group {}
set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set inst [$pin instance]
  set name [get_full_name $inst]
  set arrival [late_arrival $pin]
  if {$arrival eq ""} {
    abort "clock pin [get_full_name $pin] has no arrival"
  }
  if {[get_property $inst is_memory]} {
    set group "SRAM [top_group $name]"
  } else {
    set group [register_group $name]
  }
  lassign [clock_path_shape [clock_path_pins $pin]] levels tap gated
  dict lappend by_group $group [list $arrival $levels $tap $gated [get_full_name $pin]]
  lappend registers $arrival
}
if {![llength $registers]} {
  abort "no register clock pin on clk"
}
set all_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
puts [format "CLOCK all %d clock pins, mean %.3f, %.3f to %.3f ns" [llength $registers] $all_mean \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
puts [format "%-28s %6s %8s %8s %8s %8s %7s %6s %s" group pins min mean max spread levels gated taps]
foreach group [lsort [dict keys $by_group]] {
  set rows [dict get $by_group $group]
  set arrivals [lmap row $rows {lindex $row 0}]
  set levels [lsort -integer -unique [lmap row $rows {lindex $row 1}]]
  set taps [lsort -unique [lmap row $rows {lindex $row 2}]]
  set gated [tcl::mathop::+ {*}[lmap row $rows {lindex $row 3}]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set min [tcl::mathfunc::min {*}$arrivals]
  set max [tcl::mathfunc::max {*}$arrivals]
  puts [format "%-28s %6d %8.3f %8.3f %8.3f %8.3f %7s %6d %s" $group [llength $rows] $min $mean $max \
          [expr {$max - $min}] [expr {[llength $levels] > 1 ? "[lindex $levels 0]-[lindex $levels end]" : $levels}] \
          $gated [join $taps ,]]
}

# Late and early registers against the mean of all
set late_margin 0.15
foreach group [lsort [dict keys $by_group]] {
  set late 0
  set early 0
  foreach row [dict get $by_group $group] {
    if {[lindex $row 0] > $all_mean + $late_margin} {
      incr late
    } elseif {[lindex $row 0] < $all_mean - $late_margin} {
      incr early
    }
  }
  puts [format "LATE %-28s %6d over %.2f ns after the mean, %6d over %.2f ns before it" $group $late $late_margin $early $late_margin]
}

# Arrival histogram in 50 ps bins
set bins {}
foreach arrival $registers {
  dict incr bins [expr {int(floor($arrival / 0.05))}]
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "HISTOGRAM %.2f-%.2f %6d" [expr {$bin * 0.05}] [expr {($bin + 1) * 0.05}] [dict get $bins $bin]]
}

# WORST SETUP PATHS
# Each path is read from its own expanded report: the launch and capture
# clock arrivals at the register clock pins (or the port budget), and the
# data path split into cell delays (to output pins) and wire delays (to input
# pins and output ports).
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    abort "$command: $error"
  }
  return $text
}

proc split_path {text} {
  set section launch
  set launch ""
  set capture ""
  set period 0.0
  set cell 0.0
  set wire 0.0
  set stages 0
  set setup 0.0
  set uncertainty 0.0
  set external 0.0
  set startpoint ""
  set endpoint ""
  set pin_lines 0
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> startpoint]} {
      continue
    }
    if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
      continue
    }
    if {[regexp {data arrival time} $line] && $section ne "capture"} {
      set section capture_start
      continue
    }
    if {$section eq "capture_start" && [regexp {^\s*([-\d.]+)\s+[-\d.]+\s+clock \S+ \(rise edge\)} $line -> period]} {
      set section capture
      continue
    }
    if {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+clock uncertainty} $line -> value]} {
      set uncertainty $value
      continue
    }
    if {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+library setup time} $line -> value]} {
      set setup $value
      continue
    }
    if {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+(input|output) external delay} $line -> value direction]} {
      set external $value
      continue
    }
    if {![regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> incr time pin master]} {
      continue
    }
    incr pin_lines
    switch $section {
      launch {
        if {$launch eq "" && ($pin eq $startpoint || [string first $startpoint/ $pin] == 0)} {
          set launch $time
        } elseif {$launch ne ""} {
          if {$master eq "out"} {
            set wire [expr {$wire + $incr}]
          } elseif {[get_property [get_pins $pin] direction] eq "input"} {
            set wire [expr {$wire + $incr}]
          } else {
            set cell [expr {$cell + $incr}]
            incr stages
          }
        }
      }
      capture {
        set capture [expr {$time - $period}]
      }
    }
  }
  if {$launch eq "" || !$pin_lines} {
    abort "path report from $startpoint to $endpoint not understood"
  }
  if {$capture eq ""} {
    set capture 0.0
  }
  return [list $launch $capture $cell $wire $stages $setup $uncertainty $external]
}

proc path_group {name} {
  if {[get_ports -quiet $name] ne ""} {
    return "port"
  }
  set inst [file dirname $name]
  if {$inst eq "."} {
    set inst $name
  }
  if {[get_cells -quiet $inst] ne "" && [get_property [get_cells $inst] is_memory]} {
    return "SRAM [top_group $inst]"
  }
  return [register_group $inst]
}

# A later search frees the path ends, so their pins are read first.
set count $::env(DIAG_PATHS)
set worst {}
foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  lappend worst [list [get_property $end slack] \
                   [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
set worst [lrange $worst 0 [expr {$count - 1}]]
puts [format "PATHS %d worst setup paths, view %s" [llength $worst] $view]
puts [format "%3s %7s %7s %7s %6s %7s %7s %6s %7s  %s" rank slack launch capture skew cell wire stages setup "start -> end"]
set rank 0
foreach row $worst {
  lassign $row slack start_pin end_pin
  incr rank
  set from [expr {[get_ports -quiet $start_pin] ne "" ? [get_ports $start_pin] : [get_pins $start_pin]}]
  set to [expr {[get_ports -quiet $end_pin] ne "" ? [get_ports $end_pin] : [get_pins $end_pin]}]
  set text [captured [list report_checks -from $from -to $to \
                        -path_delay max -format full_clock_expanded -fields {input_pin} -digits 4]]
  lassign [split_path $text] launch capture cell wire stages setup uncertainty external
  puts [format "%3d %7.3f %7.3f %7.3f %6.3f %7.3f %7.3f %6d %7.3f  %s -> %s" $rank $slack $launch $capture \
          [expr {$capture - $launch}] $cell $wire $stages [expr {-$setup - $uncertainty}] $start_pin $end_pin]
  puts [format "    groups: %s -> %s%s" [path_group $start_pin] [path_group $end_pin] \
          [expr {$external != 0.0 ? [format ", port budget %.3f ns" $external] : ""}]]
}

# WORST PATH BY GROUP PAIR
# The worst path of each pair of start and end groups among the worst
# endpoints.
set pairs {}
foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set start_pin [get_full_name [get_property $end startpoint]]
  set end_pin [get_full_name [get_property $end endpoint]]
  set pair "[path_group $start_pin] -> [path_group $end_pin]"
  set slack [get_property $end slack]
  if {![dict exists $pairs $pair]} {
    dict set pairs $pair [list $slack 1 $start_pin $end_pin]
  } else {
    dict set pairs $pair [lreplace [dict get $pairs $pair] 1 1 [expr {[lindex [dict get $pairs $pair] 1] + 1}]]
  }
}
puts "GROUPS worst path of each group pair among the 5000 worst endpoints"
foreach pair [lsort -real -index 1 [lmap {key value} $pairs {list $key [lindex $value 0]}]] {
  lassign [dict get $pairs [lindex $pair 0]] slack endpoints start_pin end_pin
  puts [format "  %-50s %7.3f %6d endpoints  %s -> %s" [lindex $pair 0] $slack $endpoints $start_pin $end_pin]
}

# CLOCK BRANCHES OF THE WORST PATH
# Both clock paths of the worst register-to-register path, from the point
# where they part to the register clock pins.
foreach row $worst {
  lassign $row slack start_pin end_pin
  if {[get_ports -quiet $start_pin] ne "" || [get_ports -quiet $end_pin] ne ""} {
    continue
  }
  set capture_pin [lindex [get_pins -of_objects [get_cells -of_objects [get_pins $end_pin]] -filter "is_register_clock"] 0]
  if {$capture_pin eq ""} {
    continue
  }
  set launch_pins [clock_path_pins [get_pins $start_pin]]
  set capture_pins [clock_path_pins $capture_pin]
  set common 0
  while {$common < [llength $launch_pins] && $common < [llength $capture_pins]
         && [lindex $launch_pins $common] eq [lindex $capture_pins $common]} {
    incr common
  }
  puts "BRANCHES of $start_pin -> $end_pin, parting after [get_full_name [lindex $launch_pins [expr {$common - 1}]]]"
  foreach side {launch capture} pins [list $launch_pins $capture_pins] {
    foreach pin [lrange $pins [expr {$common - 1}] end] {
      set inst [$pin instance]
      puts [format "  %-7s %8.3f %-60s %s" $side [late_arrival $pin] [get_full_name $pin] \
              [expr {$inst eq "NULL" ? "port" : [get_property $inst ref_name]}]]
    }
  }
  break
}
puts "$verdict PASS"
