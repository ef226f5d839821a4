proc stop {message} {
  puts "VIEW SDC CHECK FAIL: $message"
  exit 1
}

foreach name {CHECK_LIBS CHECK_NETLIST CHECK_TOP CHECK_SPEF CHECK_SDC CHECK_LEVEL CHECK_MODE CHECK_CORNER \
              CHECK_SIGNOFF_REPORT CHECK_SIGNOFF_CORNER CHECK_TOLERANCE_PS} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set label "$::env(CHECK_LEVEL) $::env(CHECK_MODE) $::env(CHECK_CORNER)"

# STAND-ALONE CONSTRAINTS
# The view's SDC must read without the sign-off command and its helper.
if {![file readable $::env(CHECK_SDC)] || [file size $::env(CHECK_SDC)] == 0} {
  stop "$label: $::env(CHECK_SDC) is missing or empty"
}
set channel [open $::env(CHECK_SDC)]
set text [read $channel]
close $channel
foreach word {/opt/signoff -reference_pin at_mean_arrival mean_clock_arrival} {
  if {[string first $word $text] >= 0} {
    stop "$label: $::env(CHECK_SDC) holds $word"
  }
}
if {[regexp -line {^\s*(proc|source|if|foreach|set)\s} $text line]} {
  stop "$label: $::env(CHECK_SDC) holds Tcl: $line"
}

# SIGN-OFF FIGURES
# report.json gives setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns.
if {![file readable $::env(CHECK_SIGNOFF_REPORT)]} {
  stop "$label: $::env(CHECK_SIGNOFF_REPORT) cannot be read"
}
set channel [open $::env(CHECK_SIGNOFF_REPORT)]
set report [read $channel]
close $channel
set signoff {}
foreach check {setup hold} {
  set key ${check}_slack_$::env(CHECK_MODE)_$::env(CHECK_SIGNOFF_CORNER)_ns
  if {![regexp "\"$key\": *(-?\[0-9.eE+-\]+)" $report -> value] || ![string is double -strict $value]} {
    stop "$label: no figure $key in $::env(CHECK_SIGNOFF_REPORT)"
  }
  dict set signoff $check $value
}

# DESIGN
foreach file $::env(CHECK_LIBS) {
  read_liberty $file
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# A name that matches nothing is only a warning to the reader.
with_output_to_variable messages { read_sdc $::env(CHECK_SDC) }
if {[regexp -line {^(Warning|Error).*$} $messages line]} {
  stop "$label: $::env(CHECK_SDC) does not read cleanly: $line"
}
read_spef $::env(CHECK_SPEF)

# Sign-off times these checks too.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PARASITICS
# Drivers that load nothing (unused Q_N and tie outputs, unused input ports)
# have no net in the SPEF. Every other driver must be annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+} $annotation] != 2} {
  stop "$label: cannot read report_parasitic_annotation"
}
set unannotated 0
foreach line [split $annotation \n] {
  set driver [string trim $line]
  if {$driver eq "" || [string match Found* $driver]} {
    continue
  }
  if {[llength [get_pins -quiet $driver]]} {
    set net [get_nets -quiet -of_objects [get_pins $driver]]
  } elseif {[llength [get_ports -quiet $driver]]} {
    set net [get_nets -quiet $driver]
  } else {
    stop "$label: unannotated driver $driver is not in the netlist"
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads} {
    incr unannotated
  }
}
if {$unannotated} {
  stop "$label: $unannotated drivers with loads have no parasitics in $::env(CHECK_SPEF)"
}

# COMPARISON
set tolerance $::env(CHECK_TOLERANCE_PS)
set failed 0
foreach {check side} {setup max hold min} {
  set view [worst_slack -$side]
  if {![string is double -strict $view]} {
    stop "$label: no worst $check slack"
  }
  set reference [dict get $signoff $check]
  set difference [expr {($view - $reference) * 1000.0}]
  set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "VIEW-SDC %-10s %-5s %-7s %-5s view %10.6f  sign-off %10.6f ns  difference %7.1f ps  %s" \
          $::env(CHECK_LEVEL) $::env(CHECK_MODE) $::env(CHECK_CORNER) $check $view $reference $difference $verdict]
}
if {$failed} {
  stop "$label: $failed figures differ from sign-off by more than $tolerance ps"
}
puts "VIEW SDC CHECK PASS $label"
