set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# LIBRARIES AND DATABASE
define_corners {*}$::env(CHECK_CORNERS)
foreach corner $::env(CHECK_CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS THAT MATCH NOTHING
# Every object query in the committed SDC is counted while it is read, because
# OpenSTA only warns when a pattern finds nothing.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach query $empty_queries {
  fail "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
set report [file join [file dirname $::env(CHECK_DB)] check_setup.txt]
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks -multiple_clock > $report]} {
  set handle [open $report]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  foreach line $lines {
    if {[string match Warning* $line]} {
      fail "timing setup: [string trim $line]"
    }
  }
  puts "  details in $report"
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
puts "checked [llength $macros] macros"

# SUPPLIES
# Cells are not on their rows before legalization, so the grid is checked on
# its own and every cell by the nets of its supply pins.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more unconnected supply pins"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      fail "supply net [$net getName]: $message"
    }
  }
}

# VERDICT
if {[llength $failures]} {
  puts "CHECK FAILED: [llength $failures] problems in $::env(CHECK_DB)"
  exit 1
}
puts "CHECK PASSED: $::env(CHECK_DB)"
