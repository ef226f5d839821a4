set verdict CLOCK-REPORT
source [file join [file dirname [info script]] flat_view.tcl]

proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

foreach name {CLOCK_INSERTION_MAX_NS CLOCK_SKEW_MAX_NS LANE_PIN_SPREAD_MAX_NS} {
  if {![info exists ::env($name)]} {
    abort "$name is not set"
  }
}
sta::find_timing_cmd 1

# CLOCK SINK ARRIVALS
# Every sink is measured by the late arrival of the rising clk edge at its
# clock pin, so skew compares like with like. Insertion is judged on the flops,
# which the limit names, and skew on every sink, the SRAM clock pins included.
set top [sta::top_instance]
set arrivals [dict create lane {} top {} sram {}]
set unclocked {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_memory]} {
    set level sram
  } elseif {[$inst parent] eq $top} {
    set level top
  } else {
    set level lane
  }
  set arrival [late_arrival $pin]
  if {$arrival eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict lappend arrivals $level [list $arrival [get_full_name $pin]]
}
if {[llength $unclocked]} {
  abort "[llength $unclocked] clock pins on clk have no arrival, first [lindex $unclocked 0]"
}

foreach level {lane top sram} {
  set sorted [lsort -real -index 0 [dict get $arrivals $level]]
  if {![llength $sorted]} {
    abort "no $level clock pin is reached by clk"
  }
  lassign [lindex $sorted 0] earliest first
  lassign [lindex $sorted end] latest last
  puts [format "  %-5s %6d clock pins, arrival %.3f to %.3f ns (%s, %s)" $level [llength $sorted] \
          $earliest $latest $first $last]
}

set flops [lsort -real -index 0 [concat [dict get $arrivals lane] [dict get $arrivals top]]]
set earliest [lindex $flops 0 0]
set latest [lindex $flops end 0]
puts [format "FIGURE %s_clock_insertion_min_ns %.3f" $corner $earliest]
puts [format "FIGURE %s_clock_insertion_max_ns %.3f" $corner $latest]
if {$latest > $::env(CLOCK_INSERTION_MAX_NS)} {
  fail [format "insertion delay %.3f ns at %s, limit %s ns" $latest [lindex $flops end 1] $::env(CLOCK_INSERTION_MAX_NS)]
}

set sinks [lsort -real -index 0 [concat $flops [dict get $arrivals sram]]]
lassign [lindex $sinks 0] earliest first
lassign [lindex $sinks end] latest last
set skew [expr {$latest - $earliest}]
puts [format "FIGURE %s_clock_skew_ns %.3f" $corner $skew]
puts "  skew from $first to $last"
if {$skew > $::env(CLOCK_SKEW_MAX_NS)} {
  fail [format "skew across both levels %.3f ns, limit %s ns" $skew $::env(CLOCK_SKEW_MAX_NS)]
}

# LANE CLOCK PINS
# A lane's clock pin is hierarchical and has no arrival of its own. It is
# measured at the latest cell input on the lane's side of the pin, which is
# the same cell at the same place in every copy.
set pin_arrivals {}
foreach lane $lanes {
  set net [[[get_pins $lane/clk] term] net]
  set loads {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load]} {
      set arrival [late_arrival $pin]
      if {$arrival eq ""} {
        abort "[get_full_name $pin] has no clock arrival"
      }
      lappend loads [list $arrival [get_full_name $pin]]
    }
  }
  $pins finish
  if {![llength $loads]} {
    abort "$lane/clk reaches no cell inside the lane"
  }
  lassign [lindex [lsort -real -index 0 $loads] end] arrival load
  puts [format "FIGURE %s_lane_pin_arrival_%s_ns %.3f" $corner $lane $arrival]
  puts "  measured at $load"
  lappend pin_arrivals [list $arrival $lane]
}
set pin_arrivals [lsort -real -index 0 $pin_arrivals]
set spread [expr {[lindex $pin_arrivals end 0] - [lindex $pin_arrivals 0 0]}]
puts [format "FIGURE %s_lane_pin_spread_ns %.3f" $corner $spread]
puts "  earliest lane pin [lindex $pin_arrivals 0 1], latest [lindex $pin_arrivals end 1]"
if {$spread > $::env(LANE_PIN_SPREAD_MAX_NS)} {
  fail [format "lane clock pin spread %.3f ns, limit %s ns" $spread $::env(LANE_PIN_SPREAD_MAX_NS)]
}

finish
