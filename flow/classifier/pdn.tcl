# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|VDD|vccd1)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB|VSS|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP MESH
# The met5 straps end in pins on the west and east edges, where the core ring
# of the chip feeds them.
define_pdn_grid -name top_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid top_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid top_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid top_grid -layers {met1 met4}
add_pdn_connect -grid top_grid -layers {met4 met5}

# LANES AND SRAMS
# Both have their supply on met4: the lane stripes and the SRAM rings. The
# met5 straps cross them and drop vias where they meet.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells {lane sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}
