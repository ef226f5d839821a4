set failures 0

proc figure {name value} {
  puts [format "  %-44s %s" $name $value]
}

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc master_area {master} {
  set dbu [[$master getLib] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# The limit is read as a share of standard-cell area. The SRAMs are macros, not
# cells, and fill, decap, tap and antenna cells carry no logic. Leaving them
# all out of the total can only raise the ratio.
proc counted {master} {
  return [expr {[$master getType] eq "CORE" && ![string match *__decap_* [$master getName]]}]
}

# Hold repair names every cell that it inserts hold<N>, in the module of the
# driver that it delays. The flow's other inserted cells carry other prefixes
# (rebuffer, place, wire, load_slew, input, output, clkbuf, clkload, delaybuf).
proc hold_cell {inst} {
  return [regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]
}

# Returns {cell_area hold_area hold_count}
proc level_areas {block} {
  set cells 0.0
  set hold 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted $master]} {
      continue
    }
    set area [master_area $master]
    set cells [expr {$cells + $area}]
    if {[hold_cell $inst]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  return [list $cells $hold $count]
}

# Hold cells that the flow reports in the level's stage logs. Each hold repair
# ends with RSZ-0032 (cells inserted) or RSZ-0033 (nothing to repair), so logs
# without either line do not cover the database.
proc logged_hold_cells {level files} {
  set total 0
  set reports 0
  foreach file $files {
    if {![file readable $file]} {
      fail "cannot read the flow log $file"
      continue
    }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> inserted]} {
        incr total $inserted
        incr reports
      } elseif {[string match *RSZ-0033* $line]} {
        incr reports
      }
    }
    close $channel
  }
  if {!$reports} {
    fail "no hold repair report in the $level flow logs ([llength $files] files), so the hold cell names cannot be confirmed"
  }
  return $total
}

proc level_figures {level count area share logged} {
  figure "$level hold cells, in the flow logs" "$count, $logged"
  figure "$level hold cell area (um2)" [format "%.0f, %.2f%% of its own cells" $area $share]
  if {$logged > 0 && $count == 0} {
    fail "the $level flow inserted $logged hold cells and none carries a hold<N> name"
  }
  if {$count > $logged} {
    puts "note: the $level database holds [expr {$count - $logged}] more hold cells than its flow logs report"
  }
}

# DATABASES
foreach name {HOLD_AREA_LANE_DB HOLD_AREA_TOP_DB} {
  if {![file readable $::env($name)]} {
    puts "FAIL cannot read $name $::env($name)"
    puts "HOLD AREA CHECK FAILED: a database is missing"
    exit 1
  }
}
puts "Hold cell area of the lane ($::env(HOLD_AREA_LANE_DB)) and the top ($::env(HOLD_AREA_TOP_DB))"
read_db $::env(HOLD_AREA_TOP_DB)
set top [ord::get_db_block]
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(HOLD_AREA_LANE_DB)
set lane [[$lane_db getChip] getBlock]

# LANE
lassign [level_areas $lane] lane_cells lane_hold lane_hold_count
set lane_logged [logged_hold_cells lane $::env(HOLD_AREA_LANE_LOGS)]
figure "lane cells, each (um2)" [format %.0f $lane_cells]
level_figures lane $lane_hold_count $lane_hold [expr {100.0 * $lane_hold / $lane_cells}] $lane_logged

# TOP
# Every instance of the lane must match the lane database, or the four copies
# would be counted from another outline.
set lanes 0
set lane_die [$lane getDieArea]
set lane_dbu [$lane getDbUnitsPerMicron]
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne [$lane getName]} {
    continue
  }
  incr lanes
  set width [expr {[$master getWidth] / double([[$master getLib] getDbUnitsPerMicron])}]
  set height [expr {[$master getHeight] / double([[$master getLib] getDbUnitsPerMicron])}]
  if {abs($width - [$lane_die dx] / double($lane_dbu)) > 0.01 || abs($height - [$lane_die dy] / double($lane_dbu)) > 0.01} {
    fail "[$inst getName] is [format "%.2f x %.2f" $width $height] um, not the outline of the lane database"
  }
}
figure "lane instances" $lanes
if {$lanes != 4} {
  fail "the top holds $lanes instances of [$lane getName], not 4"
}

lassign [level_areas $top] top_cells top_hold top_hold_count
set top_logged [logged_hold_cells top $::env(HOLD_AREA_TOP_LOGS)]
figure "top cells (um2)" [format %.0f $top_cells]
set top_share [expr {100.0 * $top_hold / $top_cells}]
level_figures top $top_hold_count $top_hold $top_share $top_logged

# WHOLE DESIGN
set design_cells [expr {$lanes * $lane_cells + $top_cells}]
set design_hold [expr {$lanes * $lane_hold + $top_hold}]
set ratio [expr {100.0 * $design_hold / $design_cells}]
figure "design cells, both levels (um2)" [format %.0f $design_cells]
figure "design hold cells" [expr {$lanes * $lane_hold_count + $top_hold_count}]
figure "design hold cell area (um2)" [format %.0f $design_hold]
puts [format "FIGURE hold_area_pct %.2f" $ratio]
puts [format "FIGURE hold_area_top_share_pct %.2f" $top_share]
if {$ratio >= 8.0} {
  fail [format "hold cells take %.2f%% of the cell area, limit under 8%%" $ratio]
}

# VERDICT
if {$failures} {
  puts "HOLD AREA CHECK FAILED: $failures misses"
  exit 1
}
puts "HOLD AREA CHECK PASSED"
