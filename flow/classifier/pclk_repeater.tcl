set block [ord::get_db_block]
# PCLK ROOT WIRE
# The pclk pin is at the north-west corner, and its root buffer beside it
# drives one wire of about 1,450 um (half perimeter) down the west margin and
# along the band under lane 0 to the first buffer of the pclk tree near the
# centre: 1.218 ns of slew at that buffer's input at the slow corner. A
# clkbuf_16 in the west margin at the height of that band (60, 1,840 um),
# about 630 um along the wire from the root buffer and 820 um from the tree,
# splits the wire in two.
# The net is found by its driver, the buffer pclk_root at the pin, since it
# is named pclk_root after the tree and pclk_root_net after the detailed
# route's renaming.
set root [$block findInst pclk_root]
set pclk_net [expr {$root eq "NULL" ? "NULL" : [[$root findITerm X] getNet]}]
if {$pclk_net eq "NULL"} {
  utl::error FLW 960 "The buffer pclk_root or its output net is not in the database."
}
if {[$block findInst pclk_root_repeater] ne "NULL"} {
  utl::info FLW 968 "pclk_root_repeater is already in the database."
  return
}
set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] pclk_root_repeater]
$repeater setLocation 60000 1840000
$repeater setPlacementStatus PLACED
set repeater_net [odb::dbNet_create $block pclk_root_repeater_net]
$repeater_net setSigType CLOCK
set moved 0
foreach iterm [$pclk_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $repeater_net
    incr moved
  }
}
[$repeater findITerm A] connect $pclk_net
[$repeater findITerm X] connect $repeater_net
utl::info FLW 961 "pclk_root_repeater takes over the loads of [$pclk_net getName] ($moved)."
