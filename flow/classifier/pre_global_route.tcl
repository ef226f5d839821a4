# ROUTING LAYERS
set hook_dir [file dirname [info script]]
source [file join $hook_dir routing_layers.tcl]
set_routing_layers -signal met1-met5 -clock met1-met5

# REPAIR SETTINGS
source flow/lib/tie_padding.tcl
source flow/lib/hold_cells.tcl

# REPAIR
# Slew and capacitance are repaired here on placement parasitics, with
# margins for the global route's detours, the longer wires of detailed
# routing and the diodes of the antenna repairs. A slew margin of 30% was
# seen to leave misses at a top after the diodes, and 50% not. The flow's own
# repair after global routing reroutes every net it changes and took over
# five minutes for each 1,000 of 17,054 nets; run inside an incremental
# route, the same repair on placement parasitics crashed (signal 11).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 50 -cap_margin 20 -match_cell_footprint -verbose
detailed_placement
check_placement -verbose

# H-TREE
# Its guides come from a route of its own nets on met4 and met5, in a
# separate session on the repaired database.
set ::env(HTREE_DB) $::env(RESULTS_DIR)/5_0_repaired.odb
write_db $::env(HTREE_DB)
set ::env(HTREE_GUIDES) $::env(RESULTS_DIR)/htree_guides.txt
exec openroad -no_init -threads $::env(NUM_CORES) -exit [file join $hook_dir htree_route.tcl] >@ stdout 2>@ stderr

# CLOCK NET RULES
# The global router drops the tree's non-default rule from one congested
# clock net at a time and then starts its overflow iterations again: with
# thirty iterations it restarted three times in 35 minutes. The subtrees and
# the pclk tree route with the default rule, and only the H-tree keeps its own.
set htree_nets {}
set file [open $::env(HTREE_GUIDES)]
while {[gets $file line] >= 0} {
  lappend htree_nets [lindex $line 0]
}
close $file
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getName] ni $htree_nets} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 973 "Non-default rule taken off $cleared clock nets outside the H-tree."

# INCREMENTAL ROUTES
# The flow reroutes the nets of its power recovery with an incremental
# route that has no -allow_congestion, which stopped on the gcells that the
# main route had left over capacity (GRT-0116). Every route in this stage
# may end with overflow, which is read before detailed routing.
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::flow_global_route {*}$args
  }
}
