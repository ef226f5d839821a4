# SETTINGS CROSSING BOUND
# Measures, on a routed top at one corner, when the clk side copies the pclk
# settings after the pclk edge W that sets the run bit, and when the settings
# can first change after it (W + 2), as the crossing's reason in the sign-off
# configuration states them (specification, section "apb_presetn against a
# start"). Times are from W at the pclk source.
#
#   run at stage1/D      A    latest arrival of the run bit at the first
#                             synchronizer stage (pclk launch, max)
#   copy bound           A + setup(stage1) + 4 clk periods
#                             + (latest shadow clock - earliest stage1 clock)
#                             + hold(shadow)
#                        The four periods are the phase to the first stage1
#                        edge, a slip of one edge for a late resolution, the
#                        second stage and the edge detect. Up to this time a
#                        shadow may still need the old settings at its D pin.
#   first change         2 pclk periods + the earliest arrival at the output
#                        of a settings register (min)
#   margin               first change - copy bound
#
# Inputs (environment): CROSSING_DB, CROSSING_SDC, CROSSING_LIBS,
# CROSSING_SPEF, PLATFORM_DIR. Prints FIGURE lines and ends with
# CROSSING-BOUND PASS when the margin is positive; a missing cell, pin or
# figure stops it with an error.
foreach file $::env(CROSSING_LIBS) {
  read_liberty $file
}
read_db $::env(CROSSING_DB)
set ::clock_tree_built 1
read_sdc $::env(CROSSING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(CROSSING_SPEF)

proc one_pin {pattern} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] != 1} {
    puts "ERROR $pattern matches [llength $pins] pins, not 1"
    exit 1
  }
  return $pins
}

# A data pin's time is the later (or earlier) of its rise and fall; a clock
# pin's is its rise, since its fall is the falling clock edge.
proc pin_time {pin property {edges {rise fall}}} {
  set values {}
  foreach edge $edges {
    set value [get_property $pin ${property}_$edge]
    if {$value ne "" && $value ne "INF" && $value ne "-INF" && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {$values eq {}} {
    puts "ERROR no $property at [get_full_name $pin]"
    exit 1
  }
  return [expr {[string match *max* $property] ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# Library setup or hold time of a register's data pin against its clock, the
# largest of its arcs as report_edges gives them; a negative hold counts as
# zero, which only moves the bound later.
proc check_time {data kind} {
  set cell [get_cells -of_objects $data]
  sta::redirect_string_begin
  report_edges -from [get_pins -of_objects $cell -filter "name == CLK"] -to $data
  set text [sta::redirect_string_end]
  set values {}
  set in_kind 0
  foreach line [split $text "\n"] {
    if {[regexp {^\S.*->.*\s(\w+)$} $line -> role]} {
      set in_kind [expr {$role eq $kind}]
    } elseif {$in_kind && [regexp {(-?[0-9.]+):(-?[0-9.]+)\s*$} $line -> low high]} {
      lappend values $low $high
    }
  }
  if {$values eq {}} {
    puts "ERROR no $kind arc at [get_full_name $data]"
    puts $text
    exit 1
  }
  return [expr {max(0.0, [tcl::mathfunc::max {*}$values])}]
}

set clk_period [get_property [get_clocks clk] period]
set pclk_period [get_property [get_clocks pclk] period]

set stage1_d [one_pin {u_bridge/u_run_sync/stage1*/D}]
set stage1_ck [one_pin {u_bridge/u_run_sync/stage1*/CLK}]
set arrival [pin_time $stage1_d arrival_max]
set setup [check_time $stage1_d setup]
set stage1_clock [pin_time $stage1_ck arrival_min rise]

# The shadows: the clk-side copies of the four settings.
set shadow_pins {}
foreach name {blend_shift edge0 edge1 edge2} {
  lappend shadow_pins {*}[get_pins -quiet u_bridge/${name}*/CLK]
}
if {[llength $shadow_pins] == 0} {
  puts "ERROR no shadow register clock pins"
  exit 1
}
set shadow_clock [tcl::mathfunc::max {*}[lmap pin $shadow_pins {pin_time $pin arrival_max rise}]]
set hold 0.0
set change {}
foreach pin $shadow_pins {
  set cell [get_cells -of_objects $pin]
  set d [get_pins -of_objects $cell -filter "direction == input && name != CLK"]
  foreach data $d {
    set hold [expr {max($hold, [check_time $data hold])}]
  }
}
# The earliest arrival at the outputs of the settings registers after a pclk
# edge; the wire and logic from there to a shadow's D pin are left out,
# which only brings the change earlier.
foreach name {blend_shift edge0 edge1 edge2} {
  foreach pin [get_pins -quiet u_registers/${name}*/Q] {
    set value [pin_time $pin arrival_min]
    if {$change eq {} || $value < $change} {
      set change $value
    }
  }
}
if {$change eq {}} {
  puts "ERROR no settings register outputs"
  exit 1
}
set bound [expr {$arrival + $setup + 4 * $clk_period + ($shadow_clock - $stage1_clock) + $hold}]
set first_change [expr {2 * $pclk_period + $change}]
set margin [expr {$first_change - $bound}]
puts [format "run at stage1/D %.3f ns, stage1 setup %.3f ns, stage1 clock from %.3f ns, shadow clocks up to %.3f ns, shadow hold %.3f ns" \
  $arrival $setup $stage1_clock $shadow_clock $hold]
puts [format "FIGURE settings_copy_bound_ns %.1f" $bound]
puts [format "FIGURE settings_first_change_ns %.1f" $first_change]
puts [format "FIGURE settings_margin_ns %.1f" $margin]
if {$margin > 0} {
  puts "CROSSING-BOUND PASS"
} else {
  puts "CROSSING-BOUND FAIL"
  exit 1
}
