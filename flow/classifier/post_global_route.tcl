# Antennas are repaired after detailed routing only. Repair here against a
# 30% margin put in 1,864 diodes and 951 jumpers, and its reroute then
# stopped with GRT-0232 (routing congestion too high).
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source flow/lib/stage_summary.tcl

# H-TREE GUIDES
# The flow's own route of the H-tree nets is replaced by the guides of their
# route on met4 and met5, which detailed routing then follows.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set file [open $::env(RESULTS_DIR)/htree_guides.txt]
set guides {}
while {[gets $file line] >= 0} {
  dict lappend guides [lindex $line 0] [lrange $line 1 end]
}
close $file
dict for {name net_guides} $guides {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 943 "The H-tree net $name is not in the database."
  }
  $net clearGuides
  foreach guide $net_guides {
    lassign $guide layer via x_min y_min x_max y_max to_term
    set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
    set created [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] 0]
    $created setIsConnectedToTerm $to_term
  }
  utl::info FLW 944 "H-tree: $name takes [llength $net_guides] guides on its own route."
}
