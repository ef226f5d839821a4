source flow/lib/pins.tcl

# Every pin sits on the bottom edge, which faces the spine when the lane is
# placed R0. Mirrored copies at the top keep clk in the middle and the density
# pins towards the outer end of the die.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($units)}]
set middle [expr {$width / 2.0}]
set pitch 2.76
set gap 10.0

# CLOCK
place_pin_row {clk} bottom $middle $pitch met2

# CLUSTER IN, DECISION OUT
set cluster_pins [concat {cluster_valid} [bus_bits cluster_word 63 0]]
set cluster_start [expr {$middle - $gap - [llength $cluster_pins] * $pitch}]
place_pin_row $cluster_pins bottom $cluster_start $pitch met2

set decision_pins [concat {decision_valid} [bus_bits decision_record 31 0]]
place_pin_row $decision_pins bottom [expr {$middle + $gap}] $pitch met2

# DENSITY ROUND TRIP
set density_pins [concat \
  [bus_bits density_cut 11 0] \
  [bus_bits density_rho 19 0] \
  {density_request_valid density_request_class} \
  [bus_bits density_request_bin 7 0] \
  [bus_bits density_request_energy 11 0]]
set density_start [expr {$width / 4.0 - [llength $density_pins] * $pitch / 2.0}]
place_pin_row $density_pins bottom $density_start $pitch met2

# CONFIGURATION, RESET AND SCAN
set control_pins [concat \
  {config_valid} \
  [bus_bits config_address 8 0] \
  [bus_bits config_data 31 0] \
  {rst_n scan_en} \
  [bus_bits scan_in 1 0] \
  [bus_bits scan_out 1 0]]
set control_start [expr {3.0 * $width / 4.0 - [llength $control_pins] * $pitch / 2.0}]
place_pin_row $control_pins bottom $control_start $pitch met2
