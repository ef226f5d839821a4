# DATABASE
# The guides of this route go to a file that the flow's global-route stage
# puts back on these nets after its own route of every net. The H-tree's
# wires are drawn first, as in the flow's session.
read_db $::env(HTREE_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] htree_wires.tcl]
htree_wires::draw_special
htree_wires::block_global_route

# PCLK ROOT WIRES
# The wires from the pclk root buffer to its repeater and from the repeater
# to the pclk tree cross the band above the north-west SRAM. In top-28 the
# global route sent the second one round that SRAM (805 um half perimeter,
# 2,289 um routed, 1,703 um of it on met1 and met2) and it reached the tree's
# first buffer at 1.431 ns of slew at the slow corner. Both are routed here
# on met4 and met5.
set pclk_names {}
foreach driver {pclk_root pclk_root_repeater} {
  set inst [$block findInst $driver]
  set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm X] getNet]}]
  if {$net eq "NULL"} {
    utl::error FLW 988 "The buffer $driver or its output net is not in the database."
  }
  lappend pclk_names [$net getName]
}
set names $pclk_names

# ROUTE
# Only these nets are routed here, so met4 and met5 keep all their tracks.
# The global router counts a double-width wire on met5 as both tracks of a
# gcell row, and stopped on it (GRT-0228), so the rule is taken off in this
# session alone. Detailed routing keeps the rule.
set_global_routing_layer_adjustment met4 0.0
set_global_routing_layer_adjustment met5 0.0
foreach name $names {
  [$block findNet $name] setNonDefaultRule NULL
}
set_routing_layers -signal met4-met5 -clock met4-met5
set_nets_to_route $names
global_route -allow_congestion -congestion_iterations 10

# GUIDES
set file [open $::env(HTREE_GUIDES) w]
foreach name $names {
  set net [$block findNet $name]
  set count 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    puts $file [list $name [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 941 "The pclk root net $name has no guides."
  }
}
close $file
utl::info FLW 942 "pclk root wires: guides of [llength $names] nets written to $::env(HTREE_GUIDES)."
