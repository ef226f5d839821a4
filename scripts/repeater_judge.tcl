# SLOW CORNER, FUNCTIONAL MODE
# The constraints hold scan_en at 0 when SCAN_EN_FREE is unset.
foreach file $::env(JUDGE_LIBS) {
  read_liberty $file
}
read_db $::env(JUDGE_DB)
set ::clock_tree_built 1
read_sdc constraints/classifier.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# FIGURES
puts [format "JUDGE setup %.3f ns, tns %.2f ns, %d slew and %d capacitance pins over, %d instances" \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength [[ord::get_db_block] getInsts]]]
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack] {
  lappend worst [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
                   [format %.3f [get_property $path slack]]]
}
foreach entry $worst {
  puts "JUDGE path $entry"
}
