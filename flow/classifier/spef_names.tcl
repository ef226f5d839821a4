# H-TREE WIRES
# The special wiring that held the H-tree through detailed routing becomes
# routed wiring of the same shapes.
source [file join [file dirname [info script]] htree_wires.tcl]
htree_wires::draw_routed

# NAMES FOR PARASITICS
# The SPEF reader takes a bracket as a bus index and keeps instance and net
# names in one map. A bracket without its backslash outside a bus index, or a
# net named like a cell, lost thousands of parasitics on reading. Such names
# are changed here, after the last step that finds the clock nets by name.
# Escaped brackets (name\[3\]) stay: the SPEF writer escapes them again.
proc without_unescaped_brackets {name} {
  set clean ""
  while {$name ne ""} {
    if {[regexp {^(\\.|\[[0-9]+\])} $name kept]} {
      append clean $kept
      set name [string range $name [string length $kept] end]
      continue
    }
    set first [string index $name 0]
    if {$first ni {[ ]}} {
      append clean $first
    }
    set name [string range $name 1 end]
  }
  return $clean
}

set block [ord::get_db_block]
set instance_names {}
set renamed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set clean [without_unescaped_brackets $name]
  if {$clean ne $name && [$block findInst $clean] eq "NULL"} {
    $inst rename $clean
    set name $clean
    incr renamed_cells
  }
  dict set instance_names $name 1
}

set bracket_nets 0
set renamed_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  set clean [without_unescaped_brackets $name]
  if {$clean ne $name && [$block findNet $clean] eq "NULL"} {
    $net rename $clean
    set name $clean
    incr bracket_nets
  }
  if {[dict exists $instance_names $name]} {
    $net rename "${name}_net"
    incr renamed_nets
  }
}
utl::info FLW 960 "Names: $renamed_cells cells and $bracket_nets nets lost a stray bracket,\
  $renamed_nets nets named like a cell took _net."

# CONSTRAINTS
# The later steps read the global route's constraints file, whose pins still
# carry the old names. It is written again with the new ones; the Makefile
# keeps the global route's own copy for a new detailed route. Run alone on a
# database, the script writes no constraints.
if {[info exists ::env(RESULTS_DIR)]} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
}
