# TIE CELLS
# A tie cell that drives many pins across the block gave a 4.5 ns slew at the
# slow corner. Its pins are split by module and by 25 um tiles into groups of
# at most 12, each with a tie cell at its centre. Groups taken along x alone
# spanned the lane's height: the ECO's route then had 25% more wire than the
# lane and 2,503 violations after its second iteration.
source [file join [file dirname [info script]] .. lib tie_split.tcl]
set block [ord::get_db_block]
utl::info FLW 950 "ECO: [split_ties 13 12 25 eco] tie cells added."

# SCAN INPUT BUFFERS
source [file join [file dirname [info script]] .. lib scan_in_buffers.tcl]
buffer_scan_inputs eco
