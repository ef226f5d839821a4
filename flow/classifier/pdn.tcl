# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|VDD|vccd1)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB|VSS|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# H-TREE TRACKS
# The clock trunk and crossbar run on met5 along the spine centre line, which
# is the height of the clk pin, and the legs on met4 in the lane clock pin
# columns. Straps that would cross these bands are left out. The met5 band
# holds the trunk and the crossbar at double width and spacing with room to
# spare, and each met4 band a leg with the vias of its buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set spine_y [expr {[$clock_pin yCenter] / double($dbu)}]
set met5_bands [list [list [expr {$spine_y - 12.0}] [expr {$spine_y + 12.0}]]]
set met4_bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane"} {
    set column [expr {[[[$inst findITerm clk] getBBox] xCenter] / double($dbu)}]
    lappend met4_bands [list [expr {$column - 10.0}] [expr {$column + 10.0}]]
  }
}
if {[llength $met4_bands] != 4} {
  utl::error FLW 940 "Expected four lane clock pins for the leg columns, found [llength $met4_bands]."
}

# Adds the stripes of one layer as runs that stop short of the bands. VSS
# takes the offset and VDD lies half a pitch further, as in a plain stripe.
proc add_stripes_around {layer width pitch offset bands args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set low [expr {[$core xMin] / double($dbu)}]
    set high [expr {[$core xMax] / double($dbu)}]
  } else {
    set low [expr {[$core yMin] / double($dbu)}]
    set high [expr {[$core yMax] / double($dbu)}]
  }
  foreach net {VSS VDD} shift [list 0.0 [expr {$pitch / 2.0}]] {
    set runs {}
    set first -1
    for {set index 0} {$low + $offset + $shift + $index * $pitch + $width / 2.0 <= $high} {incr index} {
      set centre [expr {$low + $offset + $shift + $index * $pitch}]
      set blocked 0
      foreach band $bands {
        if {$centre + $width / 2.0 > [lindex $band 0] && $centre - $width / 2.0 < [lindex $band 1]} {
          set blocked 1
        }
      }
      if {$blocked && $first >= 0} {
        lappend runs [list $first $index]
        set first -1
      } elseif {!$blocked && $first < 0} {
        set first $index
      }
    }
    if {$first >= 0} {
      lappend runs [list $first $index]
    }
    foreach run $runs {
      lassign $run start end
      add_pdn_stripe -grid top_grid -layer $layer -width $width -pitch $pitch -nets $net \
        -offset [expr {$offset + $shift + $start * $pitch}] -number_of_straps [expr {$end - $start}] {*}$args
    }
  }
}

# TOP MESH
# The met5 straps end in pins on the west and east edges, where the core ring
# of the chip feeds them.
define_pdn_grid -name top_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid top_grid -layer met1 -width 0.48 -followpins
add_stripes_around met4 1.6 27.14 13.57 $met4_bands
add_stripes_around met5 1.6 27.2 13.6 $met5_bands -extend_to_boundary
add_pdn_connect -grid top_grid -layers {met1 met4}
add_pdn_connect -grid top_grid -layers {met4 met5}

# LANES AND SRAMS
# Both have their supply on met4: the lane stripes and the SRAM rings. The
# met5 straps cross them and drop vias where they meet.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells {lane sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}
