# SUPPLIES OF HELD CELLS
# global_connect skips cells held against repair, so the H-tree's cells and
# the delay stages kept their supply pins on no net (1,420 pins at sign-off).
# The hold is lifted around one connection, ahead of the final report's own.
set held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_cells $inst
  }
}
global_connect
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
utl::info FLW 938 "Supplies connected on [llength $held_cells] held cells."
