source [file join [file dirname [info script]] repeater_sites.tcl]

# REPEATER STRIPS
# Hard placement blockages keep the strips beside the SRAMs and lanes free of
# logic through global and detailed placement. The pre-route repair removes
# them again before it places its repeaters there.
set block [ord::get_db_block]
set made 0
foreach strip [repeater_sites::strips] {
  odb::dbBlockage_create $block {*}$strip
  incr made
}
utl::info FLW 1131 "Repeater strips: $made placement blockages beside the SRAMs and lanes."
