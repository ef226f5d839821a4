set hook_dir [file dirname [info script]]

# LANE PINS
# The antenna repair after the global route reads the lanes' pins, whose
# antenna values come from the routed lane, so the lane abstract is read
# again here as at the final report.
source [file join $hook_dir lane_abstract.tcl]

# ROUTING LAYERS
source [file join $hook_dir routing_layers.tcl]
set_routing_layers -signal met1-met5 -clock met1-met5
source [file join $hook_dir die_margins.tcl]

# REPAIR SETTINGS
source flow/lib/tie_padding.tcl
source flow/lib/hold_cells.tcl

# H-TREE
# The trunk, the crossbar and the legs are drawn as special wiring, which
# both routers leave in place and route around.
source [file join $hook_dir htree_wires.tcl]
htree_wires::draw_special
htree_wires::block_global_route

# PCLK ROOT WIRES
# Their guides come from a route of their own on met4 and met5, in a
# separate session on the same database.
set ::env(HTREE_DB) $::env(RESULTS_DIR)/4_cts.odb
set ::env(HTREE_GUIDES) $::env(RESULTS_DIR)/htree_guides.txt
exec openroad -no_init -threads $::env(NUM_CORES) -exit [file join $hook_dir htree_route.tcl] >@ stdout 2>@ stderr

# CLOCK NET RULES
# The global router drops the tree's non-default rule from one congested
# clock net at a time and then starts its overflow iterations again: with
# thirty iterations it restarted three times in 35 minutes. The subtrees and
# the pclk tree route with the default rule. The H-tree and the pclk root
# wires keep theirs.
set held_rules {}
set file [open $::env(HTREE_GUIDES)]
while {[gets $file line] >= 0} {
  lappend held_rules [lindex $line 0]
}
close $file
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial] && [$net getName] ni $held_rules} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 973 "Non-default rule taken off $cleared clock nets outside the H-tree and the pclk root wires."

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
