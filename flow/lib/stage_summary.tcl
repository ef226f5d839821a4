foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "STAGE %s setup wns %.3f tns %.2f hold wns %.3f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  report_clock_skew -setup -scenes $corner -digits 3
  report_clock_latency -scenes $corner -digits 3
}
report_design_area
