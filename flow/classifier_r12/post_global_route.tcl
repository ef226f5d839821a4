# The released hook with the move monitor round its legalizations
source flow/lib/repeater_moves.tcl
set ::repeater_move_stage "global route repairs"
source flow/classifier/post_global_route.tcl
