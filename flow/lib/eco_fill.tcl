# FILL
# The end of an ECO: fill, supplies and the database that the flow's final
# report reads. Run alone (ECO_FILL_DB set), it finishes from the last saved
# route of a run that was stopped.
if {[info exists ::env(ECO_FILL_DB)]} {
  read_db $::env(ECO_FILL_DB)
  source [file join [file dirname [info script]] tie_padding.tcl]
  check_antennas -report_file $::env(ECO_DIR)/eco_antennas.log
}
filler_placement $::env(FILL_CELLS)
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
write_db $::env(ECO_DIR)/6_1_fill.odb
