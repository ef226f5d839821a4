# DATABASE
read_db $::env(SCAN_SHIFT_DB)
set block [ord::get_db_block]
set output_dir $::env(SCAN_SHIFT_DIR)
file mkdir $output_dir
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers, inverters and delay cells: one signal input, one signal output
proc repeater_output {inst} {
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  set inputs 0
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      if {$output ne ""} {
        return ""
      }
      set output $iterm
    }
  }
  if {$inputs != 1} {
    return ""
  }
  return $output
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return "[[$inst getMaster] getName] output"
    }
  }
  return "too deep"
}

# Where a chain net goes, seen through repeaters: {kind object inverted} with
# kind register (a scan flop's SCD), port (a scan_out port) or partition (a
# hardened partition's scan_in pin). Functional loads of a Q net are ignored.
proc chain_loads {net inverted} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
      lappend loads [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match {scan_in\[*\]} $pin]} {
        lappend loads [list partition $iterm $inverted]
      }
    } elseif {$pin eq "SCD"} {
      lappend loads [list register $inst $inverted]
    } else {
      set output [repeater_output $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        # Inverting cells of the kit carry inv in their names (inv, clkinv, bufinv)
        set flip [string match *inv* [[$inst getMaster] getName]]
        lappend loads {*}[chain_loads [$output getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $loads
}

# PARTITION CHAINS
# A top reads the chain table written for its hardened partition, so the
# registers inside it count towards the top's chains.
set partition_chains {}
if {[info exists ::env(SCAN_SHIFT_PARTITION_CHAINS)]} {
  set handle [open $::env(SCAN_SHIFT_PARTITION_CHAINS)]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line index clock length inverted
    dict set partition_chains $index [list $clock $length $inverted]
  }
  close $handle
}

# TRACE
set indices {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend indices $index
  }
}
set indices [lsort -integer $indices]
if {![llength $indices]} {
  fail "no scan_in port"
}

set chained {}
set table {}
foreach index $indices {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set inverted 0
  set length 0
  set clocks {}
  set registers {}
  set route {}
  set problem ""
  while {true} {
    if {$net eq "NULL"} {
      set problem "is open after [llength $registers] registers"
      break
    }
    set loads [chain_loads $net $inverted]
    if {[llength $loads] != 1} {
      set problem "reaches [llength $loads] chain loads from net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind object inverted

    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} {
        set problem "ends at [$object getName]"
      }
      break
    }

    if {$kind eq "register"} {
      if {[dict exists $chained [$object getName]]} {
        set problem "meets [$object getName] twice"
        break
      }
      dict set chained [$object getName] $index
      lappend registers $object
      lappend clocks [clock_root [$object findITerm CLK]]
      incr length
      set net [[$object findITerm Q] getNet]
      continue
    }

    set partition [$object getInst]
    regexp {\[([0-9]+)\]} [[$object getMTerm] getName] -> bit
    if {![dict exists $partition_chains $bit]} {
      set problem "enters [$partition getName] at scan_in\[$bit\], which has no chain in the partition table"
      break
    }
    lassign [dict get $partition_chains $bit] inner_clock inner_length inner_inverted
    lappend clocks [clock_root [$partition findITerm $inner_clock]]
    incr length $inner_length
    set inverted [expr {$inverted ^ $inner_inverted}]
    lappend route "[$partition getName] bit $bit"
    set net [[$partition findITerm "scan_out\[$bit\]"] getNet]
  }

  set clocks [lsort -unique $clocks]
  if {$problem eq "" && [llength $clocks] != 1} {
    set problem "mixes clocks [join $clocks {, }]"
  }
  if {$problem eq "" && $length == 0} {
    set problem "holds no register"
  }
  set through [expr {[llength $route] ? ", through [join $route {, }]" : ""}]
  if {$problem ne ""} {
    fail "chain $index $problem"
  } else {
    puts [format "chain %2d  %-5s %5d registers%s%s" $index $clocks $length \
      [expr {$inverted ? ", inverted" : ""}] $through]
  }
  dict set table $index [list [lindex $clocks 0] $length $inverted $registers]
}

# REGISTERS OUTSIDE THE CHAINS
set outside 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    incr outside
  }
}
puts "scan registers of this level in chains: [dict size $chained], outside: $outside"
if {$outside} {
  fail "$outside scan registers are in no chain"
}

if {$failures} {
  puts "SCAN-SHIFT FAIL: the database chains do not trace"
  exit 1
}

# CHAIN TABLE FOR THE TESTBENCH
set handle [open [file join $output_dir chains.txt] w]
dict for {index entry} $table {
  lassign $entry clock length inverted
  puts $handle "$index $clock $length $inverted"
}
close $handle

# BROKEN COPY
# SCAN_SHIFT_BREAK damages one chain in the written netlist only, after the
# table above has been taken from the intact database. "tie CHAIN N" ties the
# SCD of register N (from 1) low. "swap CHAIN N M" exchanges the SCD nets of
# registers N and M, which shortens the chain by M - N and closes the
# registers between into a loop.
if {[info exists ::env(SCAN_SHIFT_BREAK)]} {
  lassign $::env(SCAN_SHIFT_BREAK) kind index first second
  set registers [lindex [dict get $table $index] 3]
  set victim [lindex $registers [expr {$first - 1}]]
  set victim_pin [$victim findITerm SCD]
  if {$kind eq "tie"} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] scan_break_tie]
    set low [odb::dbNet_create $block scan_break_low]
    [$tie findITerm LO] connect $low
    $victim_pin disconnect
    $victim_pin connect $low
    puts "broken copy: SCD of [$victim getName], register $first of chain $index, tied low"
  } else {
    set other [lindex $registers [expr {$second - 1}]]
    set other_pin [$other findITerm SCD]
    set victim_net [$victim_pin getNet]
    set other_net [$other_pin getNet]
    $victim_pin disconnect
    $other_pin disconnect
    $victim_pin connect $other_net
    $other_pin connect $victim_net
    puts "broken copy: SCD nets of registers $first and $second of chain $index swapped"
  }
}

# NETLIST
# Physical-only cells (taps, fill, decaps) have no signal pin and no
# simulation model, so they stay out of the netlist.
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
write_verilog -remove_cells $physical [file join $output_dir netlist.v]
