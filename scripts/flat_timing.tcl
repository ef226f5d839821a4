set verdict FLAT-TIMING
source [file join [file dirname [info script]] flat_view.tcl]
if {![info exists ::env(FLAT_REPORT)]} {
  abort "FLAT_REPORT is not set"
}
set report ""

# LEVELS
set top [sta::top_instance]
set lane_registers {}
set top_registers {}
foreach inst [all_registers -cells] {
  if {[$inst parent] eq $top} {
    lappend top_registers $inst
  } else {
    lappend lane_registers $inst
  }
}
set lane_cells {}
set top_cells {}
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} {
    continue
  }
  if {[$inst parent] eq $top} {
    lappend top_cells $inst
  } else {
    lappend lane_cells $inst
  }
}
puts "registers: [llength $lane_registers] in the lanes, [llength $top_registers] in the top (SRAMs included)"
if {![llength $lane_registers] || ![llength $top_registers]} {
  abort "one level has no registers"
}

# BOUNDARY PATHS
# A boundary path starts at a register of one level and ends at any check on a
# cell of the other, so clock gate enables and SRAM pins count as endpoints.
set path_options {-format full_clock_expanded -fields {slew cap} -digits 3}
sta::parse_report_path_options flat_timing path_options full 0
set tag ${mode}_${corner}
foreach {direction from to} [list lane_to_spine $lane_registers $top_cells spine_to_lane $top_registers $lane_cells] {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      fail "$check $direction: no path found"
      continue
    }
    set end [lindex $ends 0]
    set slack [format %.3f [sta::time_sta_ui [$end slack]]]
    puts "FIGURE ${tag}_${check}_${direction}_ns $slack"
    puts "  worst $check $direction endpoint: [get_full_name [$end pin]]"
    set text [captured "path report" {sta::report_path_ends [list $end]}]
    append report "WORST $check $direction\n$text\n"
    if {$slack < 0} {
      fail "$check $direction $slack ns"
    }
  }
}

# WHOLE DESIGN
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "$check: no path found in the design"
    continue
  }
  set end [lindex $ends 0]
  set slack [format %.3f [sta::time_sta_ui [$end slack]]]
  puts "FIGURE ${tag}_${check}_ns $slack"
  puts "  worst $check endpoint: [get_full_name [$end pin]]"
  set text [captured "path report" {sta::report_path_ends [list $end]}]
  append report "WORST $check\n$text\n"
  if {$slack < 0} {
    fail "$check $slack ns in the whole design"
  }
}

set handle [open $::env(FLAT_REPORT) w]
puts -nonewline $handle $report
close $handle

finish
