set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Clock port of a register, traced back through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Removes a cell whose outputs drive nothing, then whatever fed only that cell
proc remove_dead_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[load_count $net] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
      remove_dead_cell [$driver getInst]
    }
  }
}

proc centre {inst} {
  return [centre_of_box [$inst getBBox]]
}

proc centre_of_box {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through bands of rows, upwards or downwards
proc serpentine {units band upwards} {
  set keyed {}
  foreach unit $units {
    lassign [lindex $unit 1] x y
    set row [expr {$y / $band}]
    if {!$upwards} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Index of the unit nearest a port. With a load limit, only units whose last
# register drives at most that many loads are taken, if there are any.
proc nearest_unit {units bterm {load_limit 0}} {
  lassign [centre_of_box [$bterm getBBox]] pin_x pin_y
  set best ""
  set best_distance ""
  set position 0
  foreach unit $units {
    lassign [lindex $unit 1] x y
    set output [[lindex $unit 0 end] findITerm Q]
    set light [expr {!$load_limit || ([$output getNet] ne "NULL" && [load_count [$output getNet]] <= $load_limit)}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$light && ($best_distance eq "" || $distance < $best_distance)} {
      set best $position
      set best_distance $distance
    }
    incr position
  }
  if {$best eq ""} {
    return [nearest_unit $units $bterm]
  }
  return $best
}

# SCAN REGISTERS BY CLOCK
# A synchronizer's two stages travel as one unit, first stage then second,
# so no chain ends on a first stage and the first stage drives only the second.
set registers {}
foreach inst [$block getInsts] {
  set chain_input [$inst findITerm SCD]
  if {$chain_input eq "NULL" || [$chain_input getNet] ne "NULL"} {
    continue
  }
  dict set registers [$inst getName] $inst
}

# The second stage is the register that the first stage's output feeds.
# Synthesis can name it after the synchronizer's output instead of stage2.
set second_stages {}
dict for {name inst} $registers {
  if {![string match *stage1* $name]} {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set followers {}
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $registers [$load getName]]} {
      lappend followers $load
    }
  }
  if {[llength $followers] == 1} {
    dict set second_stages $name [lindex $followers 0]
  }
}
set paired {}
foreach second [dict values $second_stages] {
  dict set paired [$second getName] 1
}

set units_by_clock {}
dict for {name inst} $registers {
  if {[dict exists $paired $name]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 902 "Scan: no clock port found for $name."
  }
  set members [list $inst]
  if {[dict exists $second_stages $name]} {
    lappend members [dict get $second_stages $name]
  }
  dict lappend units_by_clock $clock [list $members [centre $inst]]
}

# CHAIN ORDER
# SCAN_CHAINS pairs each chain index with the clock of its registers, so no
# chain mixes clocks. The registers of a clock are split by x into one slab per
# chain. A chain climbs one half of its slab and comes down the other, so both
# of its ends lie at the bottom edge, which carries the scan pins.
set chains {}
foreach {index clock} $::env(SCAN_CHAINS) {
  dict lappend chains $clock $index
}

set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set order {}
dict for {clock indices} $chains {
  if {![dict exists $units_by_clock $clock]} {
    utl::error FLW 903 "Scan: no scan registers on clock $clock."
  }
  set units [lsort -integer -index {1 0} [dict get $units_by_clock $clock]]
  set count [llength $units]
  set slabs [llength $indices]
  for {set slab 0} {$slab < $slabs} {incr slab} {
    set first [expr {$slab * $count / $slabs}]
    set last [expr {($slab + 1) * $count / $slabs - 1}]
    set slab_units [lrange $units $first $last]
    set half [expr {[llength $slab_units] / 2}]
    set rising [serpentine [lrange $slab_units 0 [expr {$half - 1}]] $band 1]
    set falling [serpentine [lrange $slab_units $half end] $band 0]
    dict set order [lindex $indices $slab] [concat $rising $falling]
  }
}
dict for {clock units} $units_by_clock {
  if {![dict exists $chains $clock]} {
    utl::error FLW 904 "Scan: [llength $units] scan registers on clock $clock have no chain."
  }
}

# SCAN ENABLE
# The SCE pins join the net behind the port buffer, where there is one.
set enable_net [[$block findBTerm scan_en] getNet]
set port_loads [$enable_net getITerms]
if {[llength $port_loads] == 1 && [[lindex $port_loads 0] getMTerm] ne "NULL"
    && [[[lindex $port_loads 0] getInst] findITerm X] ne "NULL"} {
  set enable_net [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}
dict for {name inst} $registers {
  [$inst findITerm SCE] connect $enable_net
}

# STITCH
# Chains keep their serpentine order, so every hop between registers is short
# and the way to the ports lies on the port nets. The scan_out path starts at
# the last register's Q, so that place goes to a register near the end of the
# chain that drives at most two loads.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
dict for {index units} $order {
  set tail_start [expr {max(0, [llength $units] - 64)}]
  set tail [lrange $units $tail_start end]
  set last [expr {$tail_start + [nearest_unit $tail [$block findBTerm "scan_out\[$index\]"] 2]}]
  set units [concat [lreplace $units $last $last] [list [lindex $units $last]]]

  # The chain starts behind the port buffer, where there is one.
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm X] ne "NULL"} {
      set in_net [[[$iterm getInst] findITerm X] getNet]
    }
  }

  set previous $in_net
  set length 0
  set wire 0
  lassign [lindex $units 0 1] last_x last_y
  foreach unit $units {
    lassign [lindex $unit 1] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    lassign [list $x $y] last_x last_y
    foreach inst [lindex $unit 0] {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous [$output getNet]
      incr length
    }
  }

  # The RTL ties scan_out low. Its driver goes, and a buffer by the last
  # register drives the port instead.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [driver_of $out_net]
  if {$driver ne ""} {
    set old [$driver getInst]
    $driver disconnect
    remove_dead_cell $old
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  $buffer setLocation $last_x $last_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net

  utl::info FLW 905 [format "Scan: chain %d, %d registers, %.0f um between registers." \
    $index $length [expr {$wire / double($dbu)}]]
}

# CHAINS THROUGH HARDENED PARTITIONS
# A scan_in port that reaches a partition's scan_in pin continues from the
# partition's scan_out pin of the same bit to the scan_out port of its index.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] || [dict exists $order $index]} {
    continue
  }
  set entry ""
  set nets [list [$bterm getNet]]
  while {[llength $nets] && $entry eq ""} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set entry $iterm
      } elseif {[$inst findITerm X] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  if {$entry eq "" || ![regexp {^scan_in\[([0-9]+)\]$} [[$entry getMTerm] getName] -> bit]} {
    utl::error FLW 906 "Scan: scan_in\[$index\] reaches no chain."
  }
  set partition [$entry getInst]
  set exit_pin [$partition findITerm "scan_out\[$bit\]"]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [driver_of $out_net]
  if {$driver ne ""} {
    set old [$driver getInst]
    $driver disconnect
    remove_dead_cell $old
  }
  if {[$exit_pin getNet] ne "NULL"} {
    $exit_pin disconnect
  }
  $exit_pin connect $out_net
  utl::info FLW 907 "Scan: chain $index through [$partition getName] bit $bit."
}

global_connect
