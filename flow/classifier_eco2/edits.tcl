# WINDOW READ AND SRAM CLOCK EDITS
# Metal and removal edits on release 1.1's final top: no cell is added, so
# every kept cell stays where it is.
source flow/classifier_eco2/window_nets.tcl
set block [ord::get_db_block]
set changed_cells {}

proc plain {name} {
  string map {\\ {}} $name
}

proc find_one {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1201 "ECO 2: [llength $found] cells match $pattern, expected one."
  }
  return [lindex $found 0]
}

# Follows a net back through buffers to the cell that makes its value.
proc source_cell {net} {
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      utl::error FLW 1202 "ECO 2: net [$net getName] has no driving cell."
    }
    if {![regexp {__(clk)?buf_|__dly} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc expect_source {gate pin pattern} {
  set net [[$gate findITerm $pin] getNet]
  set source [plain [[source_cell $net] getName]]
  if {![string match $pattern $source]} {
    utl::error FLW 1203 "ECO 2: [$gate getName]/$pin comes from $source, not $pattern."
  }
  return $net
}

# WINDOW READ TAKEN
# Each density unit's window_read_taken is window_valid & ~window_write & rst_n
# through one and3b. Its rst_n input moves to the window_valid net, which
# drops the reset term without a new cell.
foreach unit {0 1 2 3} {
  set register [find_one "u_density$unit/window_read_taken*"]
  set gate [source_cell [[$register findITerm D] getNet]]
  if {![regexp {__and3b_[0-9]+$} [[$gate getMaster] getName]]} {
    utl::error FLW 1204 "ECO 2: [$register getName] is fed by [[$gate getMaster] getName], not an and3b."
  }
  expect_source $gate A_N "u_bridge/*write*"
  set valid [expect_source $gate C "u_bridge/window_valid?$unit?*"]
  expect_source $gate B "u_reset/*"
  [$gate findITerm B] disconnect
  [$gate findITerm B] connect $valid
  lappend changed_cells $gate
  utl::info FLW 1205 "ECO 2: [$gate getName] B now on [$valid getName], rst_n dropped from [$register getName]."
}

# SRAM CLOCK STAGES
# Each named stage is the last clkbuf_2 of an SRAM clock pin's delay chain.
# The pin takes the stage's input net, and the stage and its net are removed.
# Tree cells are held against repair, so the hold is lifted first.
foreach name $::env(ECO2_SRAM_STAGES) {
  set stage [$block findInst $name]
  if {$stage eq "NULL" || ![regexp {__clkbuf_} [[$stage getMaster] getName]]} {
    utl::error FLW 1206 "ECO 2: $name is no clock buffer of the top."
  }
  set output [[$stage findITerm X] getNet]
  set input [[$stage findITerm A] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $stage} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    utl::error FLW 1207 "ECO 2: $name drives [llength $loads] pins, not one SRAM clock pin."
  }
  set pin [lindex $loads 0]
  set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  $pin disconnect
  $pin connect $input
  $stage setDoNotTouch 0
  $output setDoNotTouch 0
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  lappend ::eco_reroute [$input getName]
  utl::info FLW 1208 "ECO 2: $pin_name now on [$input getName], stage $name removed."
}

global_connect
set file [open $::env(ECO_DIR)/patch_cells.txt w]
foreach inst $changed_cells {
  puts $file "changed [$inst getName] [[$inst getMaster] getName]"
}
close $file
utl::info FLW 1209 "ECO 2: [llength $changed_cells] gates reconnected, [llength $::env(ECO2_SRAM_STAGES)] SRAM clock stages removed."
