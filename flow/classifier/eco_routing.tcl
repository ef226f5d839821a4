# ROUTING LAYERS
# The top's layers and adjustments, as in its flow.
source flow/classifier/routing_layers.tcl
set_routing_layers -signal met1-met5 -clock met1-met5

# CELLS
# The round's repairs take the flow's list of cells not to use. Without it
# top-31's timing repair sized a buffer up to the probe cell probec_p_8, whose
# met3 shapes shorted the kept wires above it.
set_dont_use $::env(DONT_USE_CELLS)

# H-TREE WIRES
# The detailed router moves kept wires of untouched nets, clock trunks among
# them, so the H-tree is held as special wiring through the round and drawn
# again as routed wiring just before the fill.
source flow/classifier/htree_wires.tcl
htree_wires::draw_special
proc htree_wires::before_fill {args} {
  # FINAL ROUTE
  # The passes route the changed nets among kept wires, and in top-32 a met1
  # short between a changed net and a kept one stayed through every pass.
  # Where the last report holds any marker, a detailed route of every net on
  # its guides follows, which keeps the routed wires and works around the
  # markers, as the flow's own route does after its antenna repair. It has not
  # yet been seen to mend a marker: top-31's nine, which it left, came from a
  # probe cell that the repair had used.
  set reports [lsort -dictionary [glob -nocomplain $::env(ECO_DIR)/eco_route_drc_*_*.rpt]]
  if {[llength $reports] == 0} {
    utl::error FLW 918 "No router report of the ECO round in $::env(ECO_DIR)."
  }
  set markers [regexp -all -line {^violation type:} [read [set file [open [lindex $reports end]]]]]
  close $file
  if {$markers > 0} {
    utl::info FLW 919 "ECO: [lindex $reports end] holds $markers markers, every net is routed on its guides."
    detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc_final.rpt -verbose 1
    set file [open $::env(ECO_DIR)/eco_route_drc_final.rpt]
    utl::info FLW 969 "ECO: [regexp -all -line {^violation type:} [read $file]] markers after the route of every net."
    close $file
  }
  htree_wires::draw_routed
}
trace add execution filler_placement enter htree_wires::before_fill
