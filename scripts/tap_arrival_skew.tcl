foreach file $::env(TAP_LIBS) {
  read_liberty $file
}
read_db $::env(TAP_DB)

# LENGTHEN ONE LEG
# A delay cell goes in front of lane 3's clock pin, which no correct tree
# would hold, so the spread of the pin arrivals must fail the report.
set pin [get_pins u_lane3/clk]
set net [get_nets -of_objects $pin]
unset_dont_touch $net
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set box [[sta::sta_to_db_pin $pin] getBBox]
set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 5.0}]]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -net [get_full_name $net] -load_pins $pin \
  -location $location -buffer_name tap_skew_delay
write_db $::env(TAP_SKEWED_DB)
