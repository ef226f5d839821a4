# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRIPES
# The met4 stripes are the supply pins of the lane. The top reaches them from
# its met5 straps, so the lane has no met5 of its own.
define_pdn_grid -name lane_grid -voltage_domains CORE -pins met4
add_pdn_stripe -grid lane_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid lane_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_connect -grid lane_grid -layers {met1 met4}
