read_db $::env(HOLD_CELLS_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s25_2]
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]

# LOGIC AREA
set area 0.0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE" && ![string match *__decap_* [[$inst getMaster] getName]]} {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
  }
}

# HOLD CELLS
# The cells are left unplaced and unconnected, which the area check does not
# look at.
set share [expr {$::env(HOLD_CELLS_PERCENT) / 100.0}]
set count [expr {int(ceil($share * $area / $cell_area))}]
set index 900000
for {set added 0} {$added < $count} {incr index} {
  if {[$block findInst hold$index] ne "NULL"} {
    continue
  }
  odb::dbInst_create $block $master hold$index
  incr added
}
puts [format "added %d hold cells of %.0f um2 to a block of %.0f um2" $count [expr {$count * $cell_area}] $area]
write_db $::env(HOLD_CELLS_OUT)
