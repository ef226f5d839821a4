set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc abort {message} {
  puts "FAIL $message"
  puts "$::verdict FAIL"
  exit 1
}

proc finish {} {
  if {$::failures} {
    puts "$::verdict FAIL"
    exit 1
  }
  puts "$::verdict PASS"
}

# The output of a command, run in the caller's frame. OpenSTA's own
# with_output_to_variable returns an error as if it were output.
proc captured {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} error]
  set messages [sta::redirect_string_end]
  if {$failed} {
    puts $messages
    abort "$what: $error"
  }
  return $messages
}

# Every warning that a reader prints means a name that did not match, so the
# view would be timed with a gap in it.
proc quiet_read {what command} {
  set messages [uplevel 1 [list captured $what $command]]
  set warnings [lsearch -all -inline -regexp [split $messages "\n"] {^(Warning|Error)}]
  if {[llength $warnings]} {
    puts [join [lrange $warnings 0 9] "\n"]
    abort "$what: [llength $warnings] warnings"
  }
}

proc spef_design {file} {
  set handle [open $file]
  set design ""
  for {set count 0} {$count < 20 && [gets $handle line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
      break
    }
  }
  close $handle
  return $design
}

proc has_load {net} {
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  set loaded 0
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      set loaded 1
      break
    }
  }
  $pins finish
  return $loaded
}

# INPUTS
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_LANE_NETLIST FLAT_TOP_NETLIST FLAT_LANE_SPEF FLAT_TOP_SPEF
              FLAT_SDC FLAT_UNANNOTATED_MAX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST) \
                $::env(FLAT_LANE_SPEF) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    abort "cannot read $file"
  }
}
puts "flat view, mode $mode, corner $corner"
foreach name {FLAT_LANE_NETLIST FLAT_LANE_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC FLAT_LIBS} {
  puts "  [string tolower [string range $name 5 end]]: $::env($name)"
}

# LIBERTY
foreach lib $::env(FLAT_LIBS) {
  if {[catch {read_liberty $lib} error]} {
    abort "Liberty $lib: $error"
  }
}

# NETLISTS
# The lane's netlist defines the module that the top instantiates, so it is
# read first. No black box is allowed: an unknown cell would drop its paths.
quiet_read "lane netlist" [list read_verilog $::env(FLAT_LANE_NETLIST)]
quiet_read "top netlist" [list read_verilog $::env(FLAT_TOP_NETLIST)]
quiet_read "link" {link_design -no_black_boxes classifier}

# Lane instances
set lanes {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "lane"} {
    if {[$inst is_leaf]} {
      abort "[get_full_name $inst] is a leaf cell, not the lane's netlist"
    }
    lappend lanes [get_full_name $inst]
  }
}
set lanes [lsort $lanes]
if {[llength $lanes] != 4} {
  abort "the top holds [llength $lanes] lane instances, not 4"
}

# PARASITICS
if {[set design [spef_design $::env(FLAT_TOP_SPEF)]] ne "classifier"} {
  abort "$::env(FLAT_TOP_SPEF) is extracted from '$design', not classifier"
}
if {[set design [spef_design $::env(FLAT_LANE_SPEF)]] ne "lane"} {
  abort "$::env(FLAT_LANE_SPEF) is extracted from '$design', not lane"
}
quiet_read "top SPEF" [list read_spef $::env(FLAT_TOP_SPEF)]
foreach lane $lanes {
  quiet_read "lane SPEF on $lane" [list read_spef -path $lane $::env(FLAT_LANE_SPEF)]
}

# ANNOTATION
# A driver whose net has no load (an open Q_N, an unused SRAM output or port)
# carries no wire and is not counted.
set annotation [captured "annotation report" {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  abort "annotation report not understood"
}
set names 0
set unannotated {}
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> section]} {
    continue
  }
  if {$name eq "" || $section ne ""} {
    continue
  }
  incr names
  if {[set pin [get_pins -quiet $name]] ne ""} {
    set net [$pin net]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [[[sta::top_instance] find_pin $name] net]
  } else {
    abort "annotation report names $name, which is not in the netlist"
  }
  if {[has_load $net]} {
    lappend unannotated $name
  }
}
if {$names != $listed} {
  abort "annotation report lists $names of $listed unannotated drivers"
}
puts "FIGURE ${mode}_${corner}_unannotated_loaded_nets [llength $unannotated]"
puts "FIGURE ${mode}_${corner}_partially_annotated_nets $partial"
foreach name [lrange $unannotated 0 9] {
  puts "  unannotated: $name"
}
if {[llength $unannotated] > $::env(FLAT_UNANNOTATED_MAX)} {
  abort "[llength $unannotated] loaded nets have no parasitics, more than $::env(FLAT_UNANNOTATED_MAX)"
}
if {$partial > 0} {
  abort "$partial nets are annotated only in part"
}

# CONSTRAINTS
# The SDC takes the port budgets from the built tree, as sign-off does.
set ::clock_tree_built 1
quiet_read "SDC" [list read_sdc $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]
