# FINAL REPORT HOOK
set hook_dir [file dirname [info script]]
source [file join $hook_dir held_supplies.tcl]
source [file join $hook_dir lane_abstract.tcl]
