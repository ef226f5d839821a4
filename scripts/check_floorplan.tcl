set failures 0

proc figure {name value} {
  puts [format "  %-44s %s" $name $value]
}

proc check {condition message} {
  global failures
  if {![uplevel 1 [list expr $condition]]} {
    puts "FAIL $message"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc area_of {box} {
  global dbu
  return [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

# Standard-cell area, taps included, and macro area. Filler cells (class CORE
# SPACER), which a final layout has in every free site, are not counted.
proc cell_areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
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

# Loads of a net seen through buffers and the delay cells of hold repair, which
# a routed layout has on some scan paths: {kind object} with kind port, scan or
# block (a hardened partition's pin)
proc chain_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    lappend loads [list port $bterm]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend loads [list block $iterm]
    } elseif {$pin eq "SCD"} {
      lappend loads [list scan $iterm]
    } elseif {[regexp {__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]+s)_[0-9]+$} \
                 [[$inst getMaster] getName]] && $pin eq "A"} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[chain_loads $next]
      }
    }
  }
  return $loads
}

# Follows one chain from its scan_in port. Returns {end registers clocks last}
# where end names the scan_out port or the partition pin that the chain enters.
proc trace_chain {block index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    return [list "no scan_in\[$index\] port" 0 {} ""]
  }
  set net [$bterm getNet]
  set registers 0
  set clocks {}
  set last ""
  while {1} {
    set loads [chain_loads $net]
    set next ""
    foreach load $loads {
      lassign $load kind object
      switch $kind {
        port {
          if {[string match scan_out* [$object getName]]} {
            return [list [$object getName] $registers $clocks $last]
          }
        }
        block {
          if {[string match scan_in* [[$object getMTerm] getName]]} {
            return [list "[[$object getInst] getName]/[[$object getMTerm] getName]" $registers $clocks $last]
          }
        }
        scan {
          set next $object
        }
      }
    }
    if {$next eq ""} {
      return [list "open after $registers registers" $registers $clocks $last]
    }
    set inst [$next getInst]
    set last [$inst getName]
    incr registers
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$inst findITerm Q] getNet]
    if {$registers > 100000} {
      return [list "loop" $registers $clocks $last]
    }
  }
}

# SETTINGS AND DATABASE
set level $::env(FLOORPLAN_LEVEL)
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tolerance 3.0
puts "Floorplan check of $level, $::env(FLOORPLAN_DB)"
figure "die (um)" [format "%.2f x %.2f" [microns [$die dx]] [microns [$die dy]]]
figure "core (um)" [format "%.2f x %.2f" [microns [$core dx]] [microns [$core dy]]]

# UTILIZATION
# The target is the starting utilization, a property of the placed database.
# On a later layout, FLOORPLAN_PLACED_DB names the placed database that it
# starts from, and FLOORPLAN_BASE_DB, for a layout edited after routing, the
# layout that the edit started from: the cells that the edit added (by
# instance name) count on top of the placed area. The checked layout's own
# utilization is reported beside it.
proc read_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

lassign [cell_areas $block] cell_area macro_area
if {[info exists ::env(FLOORPLAN_PLACED_DB)] && $::env(FLOORPLAN_PLACED_DB) ne ""} {
  figure "standard cells of this layout (um2)" [format %.0f $cell_area]
  figure "utilization of this layout's own cells (%)" [format %.1f [expr {100.0 * $cell_area / [area_of $core]}]]
  lassign [cell_areas [read_block $::env(FLOORPLAN_PLACED_DB)]] placed_area
  set added_area 0.0
  set added 0
  if {[info exists ::env(FLOORPLAN_BASE_DB)] && $::env(FLOORPLAN_BASE_DB) ne ""} {
    set base [read_block $::env(FLOORPLAN_BASE_DB)]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER" || [$master isBlock] || [$base findInst [$inst getName]] ne "NULL"} {
        continue
      }
      incr added
      set added_area [expr {$added_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  puts "Starting utilization from $::env(FLOORPLAN_PLACED_DB)"
  figure "placed standard cells (um2)" [format %.0f $placed_area]
  figure "cells added after routing, area (um2)" [format "%d, %.0f" $added $added_area]
  set cell_area [expr {$placed_area + $added_area}]
}
if {$level eq "lane"} {
  set target 50.0
  set utilization [expr {100.0 * $cell_area / [area_of $core]}]
  figure "standard cells (um2)" [format %.0f $cell_area]
} else {
  set target 46.0
  set lane_db [odb::dbDatabase_create]
  odb::read_db $lane_db $::env(FLOORPLAN_LANE_DB)
  lassign [cell_areas [[$lane_db getChip] getBlock]] lane_cells
  set lanes 0
  set sram_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "lane"} {
      incr lanes
    } elseif {[$master isBlock]} {
      set sram_area [expr {$sram_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  set flat_area [expr {$cell_area + $lanes * $lane_cells + $sram_area}]
  set utilization [expr {100.0 * $flat_area / [area_of $core]}]
  figure "top standard cells (um2)" [format %.0f $cell_area]
  figure "lane standard cells, each (um2)" [format %.0f $lane_cells]
  figure "lanes" $lanes
  figure "SRAMs (um2)" [format %.0f $sram_area]
}
figure "utilization (%)" [format "%.1f, target %.0f +- %.0f" $utilization $target $tolerance]
check {abs($utilization - $target) <= $tolerance} "utilization [format %.1f $utilization]% is off the $target% target"

# ROUTING LAYERS
set top_layer [expr {$level eq "lane" ? "met4" : "met5"}]
figure "top routing layer, flow setting" "$::env(FLOORPLAN_MAX_LAYER), target $top_layer"
check {$::env(FLOORPLAN_MAX_LAYER) eq $top_layer} "the flow routes up to $::env(FLOORPLAN_MAX_LAYER), not $top_layer"
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      check {[$layer getRoutingLevel] <= $top_level} "pin [$bterm getName] on [$layer getName], above $top_layer"
      if {$level eq "lane" && [[$bterm getNet] getSigType] in {POWER GROUND}} {
        check {[$layer getName] eq "met4"} "supply pin [$bterm getName] on [$layer getName], not met4"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        check {[$layer getRoutingLevel] <= $top_level} "supply wire of [$net getName] on [$layer getName], above $top_layer"
      }
    }
  }
}

# PINS
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  return none
}

set signal_pins 0
set misplaced 0
if {$level eq "lane"} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set quarter [expr {[$die dx] / 4}]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    set name [$bterm getName]
    lassign [pin_centre $bterm] x y
    set place [pin_edge $bterm]
    if {$place ne "bottom"} {
      incr misplaced
      check 0 "pin $name on the $place edge, not the spine-facing bottom edge"
      continue
    }
    if {$name eq "clk"} {
      figure "clk from the middle of the edge (um)" [format %.2f [microns [expr {$x - $middle}]]]
      check {abs($x - $middle) <= $dbu} "clk is not at the middle of the edge"
    } elseif {[string match density_* $name]} {
      check {$x < $middle} "density pin $name is not on the outer half"
    } elseif {[regexp {^(config_|rst_n|scan_)} $name]} {
      check {$x > $middle} "pin $name is not on the inner half"
    } elseif {[regexp {^(cluster_|decision_)} $name]} {
      check {abs($x - $middle) < $quarter} "pin $name is not near the middle"
    }
  }
} else {
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane" && [regexp {u_lane([0-3])} [$inst getName] -> index]} {
      dict set lanes $index $inst
    }
  }
  check {[dict size $lanes] == 4} "found [dict size $lanes] of the four lanes"
  if {[dict size $lanes] == 4} {
    set west_margin [[[dict get $lanes 0] getBBox] xMin]
    set spine_top [[[dict get $lanes 0] getBBox] yMin]
    set spine_bottom [[[dict get $lanes 2] getBBox] yMax]
    foreach bterm [$block getBTerms] {
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      incr signal_pins
      set name [$bterm getName]
      lassign [pin_centre $bterm] x y
      set place [pin_edge $bterm]
      if {[regexp {^(clk|rst_n|cluster)} $name]} {
        set wanted left
      } elseif {[string match decision* $name]} {
        set wanted right
      } elseif {[regexp {^(apb_|pclk)} $name]} {
        set wanted top
      } else {
        set wanted bottom
      }
      if {$place ne $wanted} {
        incr misplaced
        check 0 "pin $name on the $place edge, not $wanted"
      } elseif {$wanted in {top bottom}} {
        check {$x < $west_margin} "pin $name is not above the west margin"
      }
      if {$name eq "clk"} {
        figure "clk height in the spine (um)" [format %.1f [microns [expr {$y - $spine_bottom}]]]
        check {$y > $spine_bottom && $y < $spine_top} "clk is not at the spine"
      }
    }
  }
}
figure "signal pins, off their edge" "$signal_pins, $misplaced"

# MACROS
if {$level eq "classifier"} {
  set lane_orient {0 R0 1 MY 2 MX 3 R180}
  set srams {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "lane"} {
      if {[regexp {u_lane([0-3])} [$inst getName] -> index]} {
        figure "[$inst getName] orientation" [$inst getOrient]
        check {[$inst getOrient] eq [dict get $lane_orient $index]} "[$inst getName] is [$inst getOrient], not [dict get $lane_orient $index]"
      }
    } else {
      lappend srams $inst
    }
  }
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach sram $srams {
    set box [$sram getBBox]
    set wanted [expr {([$box yMin] + [$box yMax]) / 2 > $centre_y ? "R0" : "MX"}]
    check {[$sram getOrient] eq $wanted} "[$sram getName] is [$sram getOrient], not $wanted"
    set edge [expr {min([$box xMin] - [$core xMin], [$box yMin] - [$core yMin], [$core xMax] - [$box xMax], [$core yMax] - [$box yMax])}]
    set channel $edge
    foreach other $macros {
      if {$other eq $sram} {
        continue
      }
      set other_box [$other getBBox]
      set gap_x [expr {max([$box xMin] - [$other_box xMax], [$other_box xMin] - [$box xMax])}]
      set gap_y [expr {max([$box yMin] - [$other_box yMax], [$other_box yMin] - [$box yMax])}]
      set channel [expr {min($channel, max($gap_x, $gap_y))}]
    }
    figure "[$sram getName] [$sram getOrient], edge and channel (um)" [format "%.1f %.1f" [microns $edge] [microns $channel]]
    check {$edge >= 60 * $dbu} "[$sram getName] is [format %.1f [microns $edge]] um from the core edge"
    check {$channel >= 60 * $dbu} "[$sram getName] has a [format %.1f [microns $channel]] um channel"
  }
  if {[dict size $lanes] == 4} {
    foreach {west east} {0 1 2 3} {
      set gap [expr {[[[dict get $lanes $east] getBBox] xMin] - [[[dict get $lanes $west] getBBox] xMax]}]
      figure "channel between u_lane$west and u_lane$east (um)" [format %.2f [microns $gap]]
      check {$gap >= 0 && $gap <= 25 * $dbu} "channel between u_lane$west and u_lane$east is [format %.2f [microns $gap]] um"
    }
  }
}

# SCAN CHAINS
set chained 0
set scan_registers 0
set plain_registers 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_registers
  } elseif {[regexp {__[a-z]*df[a-z]*_} [[$inst getMaster] getName]]} {
    incr plain_registers
  }
}
figure "registers without scan" $plain_registers
check {$plain_registers == 0} "$plain_registers registers are not scan flops"
set expected [expr {$level eq "lane" ? 2 : 12}]
set chains 0
for {set index 0} {$index < 64} {incr index} {
  if {[$block findBTerm "scan_in\[$index\]"] eq "NULL"} {
    break
  }
  incr chains
  lassign [trace_chain $block $index] end registers clocks last
  figure "chain $index" "$registers registers on [join $clocks {, }], to $end"
  if {[regexp {^u_lane([0-3])/scan_in\[([01])\]$} $end -> lane bit]} {
    set lane_inst [$block findInst u_lane$lane]
    set out_net [[$lane_inst findITerm "scan_out\[$bit\]"] getNet]
    set reached ""
    foreach load [chain_loads $out_net] {
      if {[lindex $load 0] eq "port"} {
        set reached [[lindex $load 1] getName]
      }
    }
    check {$reached eq "scan_out\[$index\]"} "chain $index leaves u_lane$lane to '$reached'"
    check {$index == 2 * $lane + $bit} "chain $index runs through u_lane$lane/scan_in\[$bit\]"
    continue
  }
  check {$end eq "scan_out\[$index\]"} "chain $index ends at $end"
  check {[llength $clocks] == 1} "chain $index mixes clocks [join $clocks {, }]"
  check {$registers > 0} "chain $index holds no register"
  check {![string match *stage1* $last]} "chain $index ends on a synchronizer first stage ($last)"
  incr chained $registers
}
figure "chains, registers in own chains" "$chains, $chained of $scan_registers"
check {$chains == $expected} "$chains chains, not $expected"
check {$chained == $scan_registers} "[expr {$scan_registers - $chained}] scan registers are in no chain"

# VERDICT
if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
