# CHAIN ENDS
# The released stitch ends each chain in its own slab, and chain 0's last
# register (u_lane_input/input_valid) sat 400 um from scan_out[0], with the
# input path's capture on the same register. Each chain now ends on the
# register nearest its scan_out pin that captures no input port, is no
# synchronizer stage and drives at most two loads. A register taken from the
# middle of a chain is spliced out of it first. In the same way each chain
# starts on the register nearest its scan_in pin that is on no port path,
# since the first register's scan input has the 2.0 ns input budget in
# functional mode too, and the free tree clocks the port registers early.
source [file join [file dirname [info script]] port_registers.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set captured [input_registers]
set launching [output_registers]

proc chain_previous {inst} {
  return [[$inst findITerm SCD] getNet]
}

proc chain_next {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return ""
}

set ends {}
foreach {index clock} $::env(SCAN_CHAINS) {
  set buffer [$block findInst scan_out_buffer_$index]
  dict set ends $index [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
}

foreach {index clock} $::env(SCAN_CHAINS) {
  set buffer [$block findInst scan_out_buffer_$index]
  set last [dict get $ends $index]
  set pin_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best ""
  set best_distance ""
  foreach inst [$block getInsts] {
    set chain_input [$inst findITerm SCD]
    if {$chain_input eq "NULL" || [$chain_input getNet] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $captured $name] || [string match *stage* $name] || $inst in [dict values $ends]} {
      continue
    }
    if {[llength [[[$inst findITerm Q] getNet] getITerms]] > 3 || [chain_next $inst] eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1140 "Scan: no register can end chain $index."
  }
  lassign [$last getLocation] last_x last_y
  set last_distance [expr {abs($last_x - $pin_x) + abs($last_y - $pin_y)}]
  if {$best_distance >= $last_distance && ![dict exists $captured [$last getName]]} {
    utl::info FLW 1141 [format "Scan: chain %d keeps its end %s, %.0f um from its pin." \
      $index [$last getName] [expr {$last_distance / double($dbu)}]]
    continue
  }

  # splice out, then append
  set next [chain_next $best]
  set previous [chain_previous $best]
  set output [[$best findITerm Q] getNet]
  $next disconnect
  $next connect $previous
  [$best findITerm SCD] disconnect
  [$best findITerm SCD] connect [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $output
  lassign [$best getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set ends $index $best
  utl::info FLW 1142 [format "Scan: chain %d now ends on %s, %.0f um from its pin, after %s (%.0f um)." \
    $index [$best getName] [expr {$best_distance / double($dbu)}] [$last getName] [expr {$last_distance / double($dbu)}]]
}

# CHAIN STARTS
set starts {}
foreach {index clock} $::env(SCAN_CHAINS) {
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm X] ne "NULL"} {
      set in_net [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set first ""
  foreach iterm [$in_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set first [$iterm getInst]
    }
  }
  set pin_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {![dict exists $captured [$first getName]] && ![dict exists $launching [$first getName]]} {
    utl::info FLW 1143 "Scan: chain $index keeps its first register [$first getName]."
    continue
  }

  set best ""
  set best_distance ""
  foreach inst [$block getInsts] {
    set chain_input [$inst findITerm SCD]
    if {$chain_input eq "NULL" || [$chain_input getNet] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $captured $name] || [dict exists $launching $name] || [string match *stage* $name]
        || $inst in [dict values $ends] || $inst in $starts || [chain_next $inst] eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1144 "Scan: no register can start chain $index."
  }

  # splice out, then put first
  set next [chain_next $best]
  $next disconnect
  $next connect [chain_previous $best]
  [$best findITerm SCD] disconnect
  [$best findITerm SCD] connect $in_net
  [$first findITerm SCD] disconnect
  [$first findITerm SCD] connect [[$best findITerm Q] getNet]
  lappend starts $best
  utl::info FLW 1145 [format "Scan: chain %d now starts on %s, %.0f um from its pin, before %s." \
    $index [$best getName] [expr {$best_distance / double($dbu)}] [$first getName]]
}
