# A copy of a routed layout with one scan path cut, for the floorplan check's
# negative test: the scan input of the first register (by name) that a hold
# repair's delay cell feeds is disconnected. The check must then find that
# register's chain open. Stops with an error when no such register exists.
read_db $::env(NEGATIVE_DB)
set block [ord::get_db_block]

set cut ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set scan [$inst findITerm SCD]
  if {$scan eq "NULL" || [$scan getNet] eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [[$scan getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [regexp {__(clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]+s)_[0-9]+$} [[$driver getMaster] getName]]} {
    set cut [list $inst $driver]
    break
  }
}
if {$cut eq ""} {
  puts "ERROR no register's scan input is fed by a delay cell"
  exit 1
}
lassign $cut inst driver
puts "CUT [$inst getName]/SCD, fed by [$driver getName] ([[$driver getMaster] getName])"
[$inst findITerm SCD] disconnect
write_db $::env(NEGATIVE_OUT)
