# The specification's limit on the spread of the four lane clock pin arrivals
set spread_limit 0.15

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {TAP_DB TAP_CORNER TAP_LIBS TAP_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(TAP_CORNER)

# DESIGN
foreach file [concat $::env(TAP_LIBS) $::env(TAP_DB) $::env(TAP_SDC)] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
foreach file $::env(TAP_LIBS) {
  read_liberty $file
}
read_db $::env(TAP_DB)
read_sdc $::env(TAP_SDC)

# PARASITICS
# Extracted parasitics are read when a SPEF is given, and otherwise the
# placement estimate of the platform's wire model is used. Clocks are
# propagated first, because the estimate leaves out the nets of an ideal
# clock.
set_propagated_clock [all_clocks]
if {[info exists ::env(TAP_SPEF)] && $::env(TAP_SPEF) ne ""} {
  if {![file exists $::env(TAP_SPEF)]} {
    fail "$::env(TAP_SPEF) does not exist"
  }
  read_spef $::env(TAP_SPEF)
  set source "extracted from $::env(TAP_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set source "placement estimate"
}

# TIMING
# The timing graph is built before any arrival is read: with only a SPEF
# read, the first arrival query found no graph and OpenROAD stopped with a
# segmentation fault (runs top-21 and release-1).
sta::worst_slack_cmd max

# LANE CLOCK PINS
set block [ord::get_db_block]
set arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane"} {
    continue
  }
  set name [$inst getName]
  set pin [get_pins $name/clk]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "$name/clk has no clock arrival at $corner"
  }
  set net [[$inst findITerm clk] getNet]
  set driver "the clk port"
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[[$net getFirstOutput] getInst] getName]
  }
  dict set arrivals $name $arrival
  puts [format "arrival %-8s %-8s %7.3f ns  driven by %s" $corner $name $arrival $driver]
}
if {[dict size $arrivals] != 4} {
  fail "found [dict size $arrivals] lane instances, not 4"
}

# SPREAD
set values [dict values $arrivals]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]
set spread [expr {$latest - $earliest}]
puts [format "spread  %-8s %7.3f ns  (%.3f to %.3f, limit %.3f, %s)" $corner $spread $earliest $latest $spread_limit $source]
if {$spread > $spread_limit} {
  fail [format "lane clock pin arrivals at %s spread over %.3f ns, more than %.3f ns" $corner $spread $spread_limit]
}
puts "PASS lane clock pin arrivals at $corner"
