define_corners {*}$::env(REPORT_CORNERS)
foreach corner $::env(REPORT_CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SUMMARY
foreach corner $::env(REPORT_CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "TIMING %s setup wns %.3f tns %.2f hold wns %.3f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# FAILING ENDPOINTS BY UNIT
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $endpoint /] 0]
  if {[string match *\$_DFF* $unit] || ![string match */* $endpoint]} {
    set unit "(lane level)"
  }
  set slack [get_property $path slack]
  if {$unit eq "(lane level)"} {
    puts [format "ENDPOINT %-50s %.3f" $endpoint $slack]
  }
  if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 1]} {
    dict set units $unit [list [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 0] + 1 : 1}] $slack]
  } else {
    dict set units $unit [list [expr {[lindex [dict get $units $unit] 0] + 1}] [lindex [dict get $units $unit] 1]]
  }
}
dict for {unit figures} $units {
  puts [format "FAILING %-40s %6d endpoints, worst %.3f" $unit {*}$figures]
}

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
