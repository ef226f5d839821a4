# After global placement: the cells that flow/classifier/unit_places.tcl
# held in their units' places are released for legalisation and every later
# repair, and the scan chains are then stitched by location.
if {![info exists ::unit_place_cells]} {
  utl::error FLW 993 "No unit place cells are held: flow/classifier/unit_places.tcl did not run before the placement."
}
foreach inst $::unit_place_cells {
  $inst setPlacementStatus PLACED
}
utl::info FLW 993 "[llength $::unit_place_cells] unit place cells released after global placement."
source flow/lib/scan_stitch.tcl
