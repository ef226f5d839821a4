# Lower layers keep more tracks free, which shortens detailed routing. These
# are set at global routing and not in the floorplan, so that the placer
# never read them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.15

# CROWDED CORNERS
# Most of the overflow left by the global route of top-10 lay beside
# u_density0: in the band above it (98 of 234 gcells over capacity, at x 300
# to 560 um) and at its south-east corner (76, at x 500 to 700 um), where its
# port 1 and the APB wires from the west edge meet the top's registers. There
# met1 to met3 keep fewer tracks free.
set hot_block [ord::get_db_block]
set hot_inst [$hot_block findInst u_density0/u_sram/u_macro]
if {$hot_inst eq "NULL"} {
  utl::error FLW 970 "u_density0's SRAM is not in the database."
}
set hot_dbu [$hot_block getDbUnitsPerMicron]
set hot_box [$hot_inst getBBox]
set hot_x_min [expr {[$hot_box xMin] / double($hot_dbu)}]
set hot_x_max [expr {[$hot_box xMax] / double($hot_dbu)}]
set hot_y_min [expr {[$hot_box yMin] / double($hot_dbu)}]
set hot_y_max [expr {[$hot_box yMax] / double($hot_dbu)}]
foreach region [list \
    [list [expr {$hot_x_min + 150}] $hot_y_max [expr {$hot_x_max - 40}] [expr {$hot_y_max + 125}]] \
    [list [expr {$hot_x_max - 120}] [expr {$hot_y_min - 90}] [expr {$hot_x_max + 100}] [expr {$hot_y_min + 35}]]] {
  foreach layer {met1 met2 met3} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 0.2
  }
  utl::info FLW 971 "Region [join [lmap value $region {format %.1f $value}]] keeps 0.2 of met1 to met3 free."
}
