foreach name {ARRIVAL_DB ARRIVAL_CORNER ARRIVAL_LIBS ARRIVAL_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach file $::env(ARRIVAL_LIBS) {
  read_liberty $file
}
read_db $::env(ARRIVAL_DB)

# The port driver is left out, as in the lane abstract, so that the figure
# counts from the clock pin itself.
rename ::set_driving_cell ::arrival_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(ARRIVAL_SDC)
rename ::set_driving_cell {}
rename ::arrival_set_driving_cell ::set_driving_cell

# Clocks are propagated before the parasitics are estimated, because the
# estimate leaves out the nets of an ideal clock. A routed lane reads its
# extracted parasitics instead.
set_propagated_clock [all_clocks]
if {[info exists ::env(ARRIVAL_SPEF)] && $::env(ARRIVAL_SPEF) ne ""} {
  read_spef $::env(ARRIVAL_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# REGISTER ARRIVALS
set count 0
set total 0.0
set earliest {}
set latest {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    puts "FAIL [get_full_name $pin] has no clock arrival"
    exit 1
  }
  incr count
  set total [expr {$total + $arrival}]
  set earliest [expr {$earliest eq {} ? $arrival : min($earliest, $arrival)}]
  set latest [expr {$latest eq {} ? $arrival : max($latest, $arrival)}]
}
if {$count == 0} {
  puts "FAIL no register clock pins"
  exit 1
}
puts [format "LANE_CLOCK %s %.4f %.4f %.4f %d" $::env(ARRIVAL_CORNER) [expr {$total / $count}] $earliest $latest $count]
