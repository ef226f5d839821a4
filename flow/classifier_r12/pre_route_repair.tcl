# LIBRARIES AND DATABASE
# As in the released repair, the slew repair reads the constraints with the
# scan enable free and the setup repair holds it at 0.
foreach file $::env(REPAIR_LIBS) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/lib/tie_padding.tcl
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkbuf_*}
set_dont_use sky130_fd_sc_hd__buf_1

# MOVE MONITOR
# Every legalization prints its largest move and stops the session on a move
# over REPEATER_MOVE_LIMIT_UM.
source flow/lib/repeater_moves.tcl

# PCLK ROOT WIRE
source flow/classifier/pclk_repeater.tcl

# REPEATER STRIPS
# The strips were kept free at placement. Their blockages are removed here,
# so that legalization may place the planned repeaters on them.
source flow/classifier_r12/repeater_plan.tcl
set block [ord::get_db_block]
set strips [repeater_sites::strips]
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $strips && ![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 1133 "Repeater strips: $removed of [llength $strips] placement blockages removed."

# PLANNED REPEATERS
# Each net whose wire must cross an SRAM or a lane (both L-shaped paths from
# its driver to a load lie over a macro) gets a buf_16 beside the macro edge
# before the macro and another after it, and more where a free stretch is
# longer than the spacing. The
# SRAM and lane abstracts leave only met5 free, so a span from east to west
# runs over the macro on met5 and the router takes a span from north to
# south round it. The design repair then finds these nets within the slew
# limit and places no repeater of its own over a macro.
set nets [$block getNets]
for {set pass 1} {$pass <= 4 && $nets ne {}} {incr pass} {
  set before $repeater_plan::count
  set nets [repeater_plan::pass $nets 0]
  utl::info FLW 1134 "Repeater plan, pass $pass: [expr {$repeater_plan::count - $before}] repeaters, [llength $repeater_plan::chains] chains in all."
}

# Nets that the design repair will buffer, and that have a load whose other
# L-shaped path crosses a macro, get a repeater beside their driver and
# their chain along the free path. The repair's own buffers followed its
# Steiner tree over the macro on such nets (scan_out[10], over lane 2).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
utl::info FLW 976 "Before repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over."
set_max_transition 0.4 [current_design]
for {set round 1} {$round <= 3} {incr round} {
  set violators [repeater_plan::violators]
  set before $repeater_plan::count
  set nets [repeater_plan::pass $violators 1]
  utl::info FLW 1135 "Repeater plan, round $round: [llength $violators] nets over the limits, [expr {$repeater_plan::count - $before}] repeaters, [llength $repeater_plan::chains] chains in all."
  if {$nets eq {}} {
    break
  }
  for {set pass 1} {$pass <= 4 && $nets ne {}} {incr pass} {
    set nets [repeater_plan::pass $nets 0]
  }
  estimate_parasitics -placement
}

set ::repeater_move_stage "pre-route repair: planned repeaters"
detailed_placement

# HELD NETS
# Both repairs buffer along a Steiner tree that ignores the macros. Nets that
# may run over a macro are held against buffering until the setup repair is
# done (a setup repair buffer over u_density0 moved 60.4 um otherwise); their
# drivers can still be sized. Nets over the limits are left to the design
# repair.
estimate_parasitics -placement
set violators [repeater_plan::violators]
set held {}
foreach net [repeater_plan::at_risk [$block getNets]] {
  if {$net ni $violators} {
    lappend held $net
  }
}
foreach net $held {
  $net setDoNotTouch 1
}
utl::info FLW 1138 "[llength $held] nets that may run over a macro held against buffering."

# REPAIR
# The repair aims at 0.4 ns, 47% below the specification's 0.75 ns, with a
# 10% capacitance margin, as released.
estimate_parasitics -placement
repair_design -cap_margin 10 -match_cell_footprint -verbose
set ::repeater_move_stage "pre-route repair: design"
detailed_placement

# SETUP
# The planned repeaters are held, since a buffer that the setup repair takes
# out leaves the span over the macro to the next one that it inserts.
set planned [get_cells planned_repeater_*]
set_dont_touch $planned
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
utl::info FLW 979 "Setup before repair: [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns."
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
set ::repeater_move_stage "pre-route repair: setup"
detailed_placement
check_placement -verbose
unset_dont_touch $planned
foreach net $held {
  $net setDoNotTouch 0
}
estimate_parasitics -placement
utl::info FLW 980 "Setup after repair: [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns."
utl::info FLW 977 "After repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over."

# PLANNED CHAINS
# Worst slew at the loads of each repeater and at its input
foreach chain $repeater_plan::chains {
  lassign $chain net_name names
  set worst 0
  set sites {}
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend sites [format "%s %s %.1f %.1f" $name [[$inst getMaster] getName] \
                     [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]]
    set pins [concat [get_pins $name/A] [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]]
    foreach pin $pins {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  puts [list PLANNED $net_name [format %.3f $worst] $sites]
}
write_db $::env(RESULTS_DIR)/4_cts.odb
