# DATABASE
# Below met4 a net of the H-tree may only drop to its buffers' pins, in
# pieces of at most HTREE_DROP_UM.
read_db $::env(HTREE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drop_limit [expr {$::env(HTREE_DROP_UM) * $dbu}]
set failures 0

# NETS
set nets {}
foreach net [$block getNets] {
  if {[regexp {^htree_(root|trunk_[0-9]+|centre_(west|east)|leg_(north|south)_(west|east))(_net)?$} [$net getName]]} {
    lappend nets $net
  }
}
if {[llength $nets] < 8} {
  puts "FAIL found [llength $nets] H-tree nets, expected at least 8"
  exit 1
}

# Length of each straight piece of a routed wire, by layer
proc wire_pieces {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set layer ""
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                          $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {}} {
        lappend pieces $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set top [[$via getTopLayer] getName]
      set layer [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      set top [[$via getTopLayer] getName]
      set layer [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
    }
  }
  return $pieces
}

# WIRES BY LAYER
foreach net $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "FAIL [$net getName] is not routed"
    incr failures
    continue
  }
  set lengths {}
  set longest_low 0
  foreach {layer length} [wire_pieces $wire] {
    dict incr lengths $layer $length
    if {$layer ni {met4 met5}} {
      set longest_low [expr {max($longest_low, $length)}]
    }
  }
  if {[dict size $lengths] == 0} {
    puts "FAIL [$net getName] has no wire pieces"
    incr failures
    continue
  }
  set summary {}
  dict for {layer length} $lengths {
    lappend summary [format "%s %.1f" $layer [expr {$length / double($dbu)}]]
  }
  puts [format "HTREE %-22s %s; longest piece below met4 %.1f um" [$net getName] [join $summary ", "] \
    [expr {$longest_low / double($dbu)}]]
  if {$longest_low > $drop_limit} {
    puts [format "FAIL %s runs %.1f um below met4" [$net getName] [expr {$longest_low / double($dbu)}]]
    incr failures
  }
}

if {$failures} {
  puts "FAIL $failures H-tree nets"
  exit 1
}
puts "PASS every H-tree net runs on met4 and met5 but for its pin drops"
