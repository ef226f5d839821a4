proc stop {message} {
  puts "EXTRACT FAIL: $message"
  exit 1
}

proc replace_file {part file} {
  file rename -force $part $file
  puts "EXTRACT DONE $file"
}

if {![info exists ::env(EXTRACT_DB)] || ![file readable $::env(EXTRACT_DB)]} {
  stop "EXTRACT_DB is not set or cannot be read"
}
if {![info exists ::env(EXTRACT_NETLIST)] && ![info exists ::env(EXTRACT_SPEF)]} {
  stop "neither EXTRACT_NETLIST nor EXTRACT_SPEF is set"
}

# DATABASE
read_db $::env(EXTRACT_DB)
set block [ord::get_db_block]

# NETLIST
# The flow's 6_final.v leaves out the antenna diodes, which the SPEF names as
# loads. This netlist drops only the cells without a signal pin (taps, fill,
# decaps), so it matches the SPEF.
if {[info exists ::env(EXTRACT_NETLIST)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(EXTRACT_NETLIST).part
  replace_file $::env(EXTRACT_NETLIST).part $::env(EXTRACT_NETLIST)
}

if {![info exists ::env(EXTRACT_SPEF)]} {
  exit 0
}
if {![info exists ::env(EXTRACT_RULES)] || ![file readable $::env(EXTRACT_RULES)]} {
  stop "EXTRACT_RULES is not set or cannot be read"
}

# ROUTING
# An unrouted database extracts to pin capacitance alone, which the timer
# would take for parasitics.
set connected 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr connected
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "[$block getName]: $connected connected signal nets, $unrouted of them without wires"
if {$unrouted == $connected} {
  stop "[$block getName] is not routed"
}

# EXTRACTION
puts "rules: $::env(EXTRACT_RULES)"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF).part
replace_file $::env(EXTRACT_SPEF).part $::env(EXTRACT_SPEF)
