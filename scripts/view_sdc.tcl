proc stop {message} {
  puts "VIEW SDC FAIL: $message"
  exit 1
}

proc ns {value} {
  format %.6f $value
}

foreach name {VIEW_LIBS VIEW_DB VIEW_SPEF VIEW_SDC VIEW_OUT VIEW_MODE VIEW_CORNER} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}

foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS AS SIGN-OFF READS THEM
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# A load set by the SDC is timed wrongly until the parasitics are read again.
read_spef $::env(VIEW_SPEF)

# RESOLVED CONSTRAINTS
set resolved $::env(VIEW_OUT).resolved
write_sdc -no_timestamp -digits 6 $resolved
set channel [open $resolved]
set text [read $channel]
close $channel
file delete $resolved

# One command per element, with the continued lines joined.
set commands {}
set command ""
foreach line [split $text \n] {
  if {[string index $line end] eq "\\"} {
    append command [string range $line 0 end-1]
    continue
  }
  append command $line
  if {[string trim $command] ne ""} {
    lappend commands [regsub -all {\s+} [string trim $command] " "]
  }
  set command ""
}

# REFERENCE ARRIVALS
# A port delay with a reference pin counts from that pin's clock arrival on the
# side of its own check, the late arrival for -max and the early one for -min,
# in both directions. At the port itself the clock arrives at the bare edge, so
# the fixed figure is the budget shifted by that arrival.
set references {}
foreach command $commands {
  if {[regexp {^set_(input|output)_delay .*-reference_pin (\[get_pins \{[^\}]*\}\])} $command -> direction pins]} {
    if {![dict exists $references $pins]} {
      set pin [subst $pins]
      if {[llength $pin] != 1} {
        stop "reference pin $pins does not name one pin"
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        stop "no clock arrival at [get_full_name $pin]"
      }
      regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $command -> clock
      dict set references $pins [list [get_full_name $pin] $clock $early $late]
    }
  }
}
if {![dict size $references]} {
  stop "$::env(VIEW_SDC) sets no port delay against a reference pin"
}

# FIXED PORT DELAYS
# Every budget in the committed SDCs counts from the mean arrival, so a port
# delay without a reference pin means that the arrival was never measured.
set body {}
set delays 0
foreach command $commands {
  if {[string match "#*" $command] || [string match "current_design *" $command]} {
    continue
  }
  if {[regexp {^set_(input|output)_delay (\S+) (.*)$} $command -> direction value rest]} {
    if {![regexp {^(.*)-reference_pin (\[get_pins \{[^\}]*\}\]) ?(.*)$} $rest -> before pins after]} {
      stop "a port delay without a reference pin: $command"
    }
    lassign [dict get $references $pins] pin clock early late
    set side [expr {[regexp {(^| )-min( |$)} $rest] ? "min" : "max"}]
    set shift [expr {$side eq "max" ? $late : $early}]
    if {$direction eq "input"} {
      set value [expr {$value + $shift}]
    } else {
      set value [expr {$value - $shift}]
    }
    set command "set_${direction}_delay [ns $value] [string trim "$before$after"]"
    incr delays
  }
  regsub -all {\[get_lib_cells \{[^/\}]*/([^\}]*)\}\]} $command {[get_lib_cells {*/\1}]} command
  lappend body $command
}

# CHECKS ON THE WRITTEN TEXT
set written [join $body \n]
foreach word {/opt/signoff -reference_pin at_mean_arrival mean_clock_arrival} {
  if {[string first $word $written] >= 0} {
    stop "the written constraints still hold $word"
  }
}
foreach command $body {
  if {[lindex [split $command] 0] in {proc source if foreach set}} {
    stop "the written constraints hold Tcl: $command"
  }
}
foreach needed {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis \
                set_driving_cell set_load set_input_delay set_output_delay} {
  if {[lsearch -glob $body "$needed *"] < 0} {
    stop "the written constraints have no $needed"
  }
}

# WRITE
# The commands keep their order within each group.
set groups {
  CLOCKS {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
          set_propagated_clock set_clock_groups}
  MODE {set_case_analysis set_logic_zero set_logic_one}
  DERATES {set_timing_derate}
  LIMITS {set_max_transition set_max_capacitance set_max_fanout}
  {PORT ELECTRICAL} {set_driving_cell set_input_transition set_load}
  {PORT DELAYS} {set_input_delay set_output_delay}
  EXCEPTIONS {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing}
}
set sorted {}
foreach command $body {
  set name [lindex [split $command] 0]
  set found OTHER
  dict for {group names} $groups {
    if {$name in $names} {
      set found $group
      break
    }
  }
  dict lappend sorted $found $command
}

set channel [open $::env(VIEW_OUT).part w]
puts $channel "# [current_design], mode $::env(VIEW_MODE), corner $::env(VIEW_CORNER), written by scripts/view_sdc.tcl"
puts $channel "# from $::env(VIEW_SDC) on $::env(VIEW_DB) and $::env(VIEW_SPEF)."
puts $channel "#"
puts $channel "# Every port delay is a fixed figure from the clock edge at the port. The committed"
puts $channel "# constraints count the port budgets from the clock arrival at one register near the"
puts $channel "# mean, which on this layout and corner is:"
dict for {pins reference} $references {
  lassign $reference pin clock early late
  puts $channel "#   $clock at $pin: early [ns $early] ns, late [ns $late] ns"
}
puts $channel "# Input delays are the budget plus the late arrival (-max) or the early one (-min), and"
puts $channel "# output delays the budget minus the same arrival."
puts $channel "# They hold for this layout and corner only, with propagated clocks and on-chip variation."
puts $channel "# Sign-off times them with recovery, removal and clock gating checks enabled."
puts $channel ""
puts $channel "set_operating_conditions -analysis_type on_chip_variation"
foreach group [concat [dict keys $groups] OTHER] {
  if {[dict exists $sorted $group]} {
    puts $channel ""
    puts $channel "# $group"
    if {$group eq "EXCEPTIONS"} {
      puts $channel "# Each is explained in $::env(VIEW_SDC)."
    }
    puts $channel [join [dict get $sorted $group] \n]
  }
}
close $channel
file rename -force $::env(VIEW_OUT).part $::env(VIEW_OUT)
puts "VIEW SDC DONE $::env(VIEW_OUT): $delays port delays fixed against [dict size $references] reference pins"
