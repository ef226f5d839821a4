source flow/lib/repeater_moves.tcl

# FORCED MOVE
# The monitor takes the start positions before it calls the legalizer, so a
# repeater moved on the way in counts as moved by the legalization.
trace add execution ::repeater_moves_legalize enter [list apply {{args} {
  if {$::repeater_move_calls != 1} {
    return
  }
  set block [ord::get_db_block]
  set repeater [$block findInst planned_repeater_0]
  set box [[$block findInst u_model/u_model_a/u_macro] getBBox]
  $repeater setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  utl::info FLW 1136 "planned_repeater_0 put over the middle of u_model_a before the first legalization."
}}]

source flow/classifier_r12/pre_route_repair.tcl
