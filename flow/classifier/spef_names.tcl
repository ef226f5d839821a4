# NAMES FOR PARASITICS
# The SPEF reader takes a bracket as a bus index and keeps instance and net
# names in one map. A stray bracket in a name, or a net named like a cell,
# lost thousands of parasitics on reading. Such names are changed here, after
# the last step that finds the clock nets by name.
proc without_stray_brackets {name} {
  set clean ""
  while {$name ne ""} {
    if {[regexp {^\[[0-9]+\]} $name index]} {
      append clean $index
      set name [string range $name [string length $index] end]
    } else {
      set first [string index $name 0]
      if {$first ni {[ ]}} {
        append clean $first
      }
      set name [string range $name 1 end]
    }
  }
  return $clean
}

set block [ord::get_db_block]
set instance_names {}
set renamed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set clean [without_stray_brackets $name]
  if {$clean ne $name} {
    $inst rename $clean
    incr renamed_cells
  }
  dict set instance_names $clean 1
}
set renamed_nets 0
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    $net rename "[$net getName]_net"
    incr renamed_nets
  }
}
utl::info FLW 960 "Names: $renamed_cells cells lost a stray bracket, $renamed_nets nets named like a cell took _net."
