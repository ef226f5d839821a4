# LOWERED LEG
# The wire of one leg is replaced by a straight met2 wire between its ends.
read_db $::env(HTREE_DB)
set block [ord::get_db_block]
set net ""
foreach candidate {htree_leg_north_west htree_leg_north_west_net} {
  if {[$block findNet $candidate] ne "NULL"} {
    set net [$block findNet $candidate]
  }
}
if {$net eq ""} {
  puts "FAIL no north-west leg net"
  exit 1
}
set points {}
foreach iterm [$net getITerms] {
  set box [$iterm getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [lindex $points 0] x_start y_start
lassign [lindex $points end] x_end y_end
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer met2] ROUTED
$encoder addPoint $x_start $y_start
$encoder addPoint $x_start $y_end
$encoder end
write_db $::env(HTREE_LOWERED_DB)
puts "lowered [$net getName] to met2 from [expr {$y_start / 1000.0}] to [expr {$y_end / 1000.0}] um"
