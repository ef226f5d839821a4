# A copy of a routed layout with one scan path cut, for the floorplan check's
# negative test. The scan paths are read back from each register's scan input
# through buffers; on the first one (by register name) that passes a hold
# repair's delay cell, that delay cell's input is disconnected. The check must
# then find that register's chain open. Stops with an error when no scan path
# passes a delay cell.
read_db $::env(NEGATIVE_DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set delay_cells {__(clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]+s)_[0-9]+$}
set buffers {__(buf|clkbuf)_[0-9]+$}
set cut ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set scan [$inst findITerm SCD]
  if {$scan eq "NULL"} {
    continue
  }
  set net [$scan getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp $delay_cells $master]} {
      set cut [list $inst $driver]
      break
    }
    if {![regexp $buffers $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$cut ne ""} {
    break
  }
}
if {$cut eq ""} {
  puts "ERROR no scan path passes a delay cell"
  exit 1
}
lassign $cut inst driver
puts "CUT [$driver getName]/A ([[$driver getMaster] getName]), on the scan path to [$inst getName]/SCD"
[$driver findITerm A] disconnect
write_db $::env(NEGATIVE_OUT)
