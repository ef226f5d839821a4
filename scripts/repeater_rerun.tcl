source flow/lib/repeater_moves.tcl

# STAGE NAMES
# The pre-route repair legalizes twice, after its design repair and after
# its setup repair.
set stage_names {"pre-route repair: design" "pre-route repair: setup"}
trace add execution ::detailed_placement enter [list apply {{names args} {
  set ::repeater_move_stage [lindex $names $::repeater_move_calls]
}} $stage_names]
set ::repeater_move_calls 0

source flow/classifier/pre_route_repair.tcl
