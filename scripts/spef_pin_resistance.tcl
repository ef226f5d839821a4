foreach name {SPEF_INPUT SPEF_OUTPUT SPEF_PIN SPEF_KOHM} {
  if {![info exists ::env($name)]} {
    puts "SPEF EDIT FAIL: $name is not set"
    exit 1
  }
}
lassign [split $::env(SPEF_PIN) :] instance pin
set input [open $::env(SPEF_INPUT)]
set output [open $::env(SPEF_OUTPUT) w]

# The resistance is written in the file's own unit, and the pin under its
# mapped name where the file has a name map.
set ohms_per_unit ""
set node $instance:$pin
set section ""
set changed 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
    set ohms_per_unit [expr {$scale * [dict get {OHM 1.0 KOHM 1000.0 MOHM 1e6} [string toupper $unit]]}]
  } elseif {[regexp {^\*([A-Z_]+)} $line -> keyword] && $keyword ni {P I}} {
    set section $keyword
  }
  if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name] && $name eq $instance} {
    set node $index:$pin
  }
  if {$section eq "RES" && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s*$} $line -> id first second]
      && $node in [list $first $second]} {
    if {$ohms_per_unit eq ""} {
      puts "SPEF EDIT FAIL: no *R_UNIT ahead of the resistors"
      exit 1
    }
    set value [expr {$::env(SPEF_KOHM) * 1000.0 / $ohms_per_unit}]
    set line "$id $first $second $value"
    incr changed
  }
  puts $output $line
}
close $input
close $output

if {!$changed} {
  puts "SPEF EDIT FAIL: no resistor touches $::env(SPEF_PIN) in $::env(SPEF_INPUT)"
  exit 1
}
puts "edited copy: $changed resistors at $::env(SPEF_PIN) set to $::env(SPEF_KOHM) kOhm"
