# SCAN ENABLE GROUP
# The flow reads the constraints with scan_en free, so its own slack lines
# hold the enable's paths against half a period, which no mode of sign-off
# times. Those paths are reported in their own group, and the functional
# figures are taken with the enable held low, as the func mode holds it.
set scan_en_port [get_ports scan_en]
foreach corner $::env(CORNERS) {
  set paths [find_timing_paths -path_group scan_en -path_delay max -group_path_count 1 -scenes $corner]
  if {[llength $paths] == 0} {
    utl::error FLW 992 "No path in the scan_en group at the $corner corner."
  }
  puts [format "SCAN_EN %s setup wns %.3f at %s" $corner [get_property [lindex $paths 0] slack] \
    [get_full_name [get_property [lindex $paths 0] endpoint]]]
}

# FUNCTIONAL FIGURES
set_case_analysis 0 $scan_en_port
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "FUNCTIONAL %s setup wns %.3f tns %.2f hold wns %.3f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
unset_case_analysis $scan_en_port
