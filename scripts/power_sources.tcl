# SUPPLY FEED POINTS
# Prints the top's [power] sources for sign-off: one feed point at the centre
# of each supply pin on the met5 strap ends at the west and east die edges,
# where the plan has the supply enter from the chip's core ring. The strap
# pins that run the whole width are not feed points.
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set end_width_um 10.0
set out [open $::env(POWER_TOML) w]
puts $out "\[power\]"
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "The top has no $name pin."
  }
  set points {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "met5" || [$box getDX] > $end_width_um * $dbu} {
        continue
      }
      if {[$box xMin] > [$die xMin] && [$box xMax] < [$die xMax]} {
        continue
      }
      lappend points [format {["met5", %.3f, %.3f]} [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  if {[llength $points] == 0} {
    error "No strap-end pin of $name on met5."
  }
  puts $out "sources.$name = \["
  foreach point [lsort -dictionary $points] {
    puts $out "  $point,"
  }
  puts $out "\]"
  puts "$name: [llength $points] feed points"
}
close $out
