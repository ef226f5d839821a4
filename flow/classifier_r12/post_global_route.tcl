# The released hook, with the move monitor round its legalizations, after
# the release 1.2 clock twins (clock_twins.tcl), which mend the slow
# register clock pins with twins on rows next to their loads before the
# released step would place them over a macro.
source flow/lib/repeater_moves.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::r12_twin_slew_ns 0.18
set ::repeater_move_stage "clock twins"
source flow/classifier_r12/clock_twins.tcl
set ::repeater_move_stage "global route repairs"
source flow/classifier/post_global_route.tcl
