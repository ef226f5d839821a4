# RECTIFICATION OF THE SETTINGS
# The edits that flow/classifier_eco/rectify.py proved on the two synthesized
# netlists: each changed register's data input becomes
#     settings_reset ? R : (apb_presetn ? D : Q)
# where D is the released data net, Q the register's output and R its reset
# value. Every released cell and net of the block stays; one scan register,
# one gate for the load condition and two gates a register are added.
package require json
set file [open $::env(ECO_RECTIFY)]
set patch [json::json2dict [read $file]]
close $file
set block [ord::get_db_block]
set prefix u_registers

proc plain {name} {
  string map {\\ {}} $name
}

proc is_register_cell {inst} {
  regexp {^sky130_fd_sc_hd__(s?e?dfx|s?dfrt|s?dfst|s?dfbb|dl)} [[$inst getMaster] getName]
}

# REGISTERS OF THE BLOCK
set registers {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[string match "$prefix/*" $name] && [is_register_cell $inst]} {
    set base [lindex [split [string range $name [string length "$prefix/"] end] \$] 0]
    dict set registers $base $inst
  }
}

proc register_inst {base} {
  if {![dict exists $::registers $base]} {
    utl::error FLW 1101 "Patch: register $base is not in the routed top."
  }
  dict get $::registers $base
}

proc master {name} {
  set found [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
  if {$found eq "NULL"} {
    utl::error FLW 1106 "Patch: no cell sky130_fd_sc_hd__$name."
  }
  return $found
}

# Cells and nets that the patch adds, each named after the register that it
# serves, with brackets written as underscores. A net never takes a cell's
# name: a netlist cannot hold both (Yosys stops on it).
set added_cells {}
proc add_cell {master name x y} {
  set inst [odb::dbInst_create $::block [master $master] "$::prefix/$name"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  return $inst
}

proc add_net {name} {
  if {[$::block findInst "$::prefix/$name"] ne "NULL"} {
    utl::error FLW 1114 "Patch: net $::prefix/$name would take a cell's name."
  }
  odb::dbNet_create $::block "$::prefix/$name"
}

proc tag {base} {
  string map {[ _ ] {}} $base
}

# ~apb_presetn
# The released cell that rectify.py named must still drive it in the layout,
# as an inverter.
set inverted [dict get $patch reset_inverted]
set inverter [$block findInst "$prefix/[dict get $inverted cell]"]
if {$inverter eq "NULL" || ![regexp {^sky130_fd_sc_hd__(clk)?inv_} [[$inverter getMaster] getName]]} {
  utl::error FLW 1107 "Patch: $prefix/[dict get $inverted cell] is no inverter in the routed top."
}
set reset_low [[$inverter findITerm [dict get $inverted pin]] getNet]

# NEW REGISTER
# A scan flop, clocked and scan-enabled as the first changed register, and
# stitched into the chain just ahead of it.
set first [register_inst [dict get [lindex [dict get $patch registers] 0] base]]
lassign [$first getLocation] first_x first_y
set settings_reset [add_cell sdfxtp_1 [dict get $patch new_register_cell] $first_x $first_y]
set settings_reset_net [add_net [dict get $patch new_register]]
[$settings_reset findITerm Q] connect $settings_reset_net
[$settings_reset findITerm D] connect $reset_low
[$settings_reset findITerm CLK] connect [[$first findITerm CLK] getNet]
[$settings_reset findITerm SCE] connect [[$first findITerm SCE] getNet]
set chain_net [[$first findITerm SCD] getNet]
[$first findITerm SCD] disconnect
[$first findITerm SCD] connect $settings_reset_net
[$settings_reset findITerm SCD] connect $chain_net
dict set registers [dict get $patch new_register] $settings_reset

# LOAD CONDITION
# apb_presetn & ~settings_reset: the settings take their released next state.
set load [add_cell nor2_1 eco_settings_load $first_x $first_y]
set load_net [add_net eco_load]
[$load findITerm A] connect $reset_low
[$load findITerm B] connect $settings_reset_net
[$load findITerm Y] connect $load_net

# EACH REGISTER
# A mux keeps Q while apb_presetn is low and settings_reset is not yet set,
# and an AND with ~settings_reset (reset value 0) or an OR with it (1) clears.
foreach register [dict get $patch registers] {
  set base [dict get $register base]
  set inst [register_inst $base]
  lassign [$inst getLocation] x y
  set data [$inst findITerm D]
  set released [$data getNet]
  set output [[$inst findITerm Q] getNet]
  if {$released eq "NULL" || $output eq "NULL"} {
    utl::error FLW 1108 "Patch: register $base has no data or output net."
  }
  set hold [add_cell mux2_1 eco_hold_[tag $base] $x $y]
  set hold_net [add_net eco_held_[tag $base]]
  [$hold findITerm A0] connect $output
  [$hold findITerm A1] connect $released
  [$hold findITerm S] connect $load_net
  [$hold findITerm X] connect $hold_net
  $data disconnect
  if {[dict get $register reset] == 0} {
    set clear [add_cell and2b_1 eco_clear_[tag $base] $x $y]
    [$clear findITerm A_N] connect $settings_reset_net
    [$clear findITerm B] connect $hold_net
  } else {
    set clear [add_cell or2_1 eco_clear_[tag $base] $x $y]
    [$clear findITerm A] connect $settings_reset_net
    [$clear findITerm B] connect $hold_net
  }
  set next_net [add_net eco_next_[tag $base]]
  [$clear findITerm X] connect $next_net
  $data connect $next_net
}

# ROOM FOR THE ROUTER
# Kept wires near new cells are fixed obstacles to the changed nets: new cells
# legalized under kept met1 wires left the router shorts that it could not
# mend. Once a round has legalized its cells (patch_eco.tcl calls this from
# route_changes), two kinds of kept net are routed again with the changed
# ones: every signal net with a pin on a cell within ECO_PATCH_WINDOW_UM of a
# new cell, and every signal net whose wiring on li1 to met2 comes within
# ECO_WIRE_WINDOW_UM of one. Clock pins are left out of the first kind, so
# that a clock net is routed again only where its own wiring crosses a new
# cell (in eco-8 the last markers were shorts between new nets and kept
# met1 wires of clock leaf nets over new cells). The H-tree is special wiring
# through the round and is never routed again.
proc window_boxes {cells margin} {
  set boxes {}
  foreach cell $cells {
    set box [$cell getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

proc bucket_boxes {boxes bucket} {
  set buckets {}
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    for {set i [expr {$x_low / $bucket}]} {$i <= $x_high / $bucket} {incr i} {
      for {set j [expr {$y_low / $bucket}]} {$j <= $y_high / $bucket} {incr j} {
        dict lappend buckets "$i $j" $box
      }
    }
  }
  return $buckets
}

proc in_boxes {buckets bucket x_low y_low x_high y_high} {
  for {set i [expr {$x_low / $bucket}]} {$i <= $x_high / $bucket} {incr i} {
    for {set j [expr {$y_low / $bucket}]} {$j <= $y_high / $bucket} {incr j} {
      if {![dict exists $buckets "$i $j"]} {
        continue
      }
      foreach box [dict get $buckets "$i $j"] {
        lassign $box bx_low by_low bx_high by_high
        if {$x_high >= $bx_low && $x_low <= $bx_high && $y_high >= $by_low && $y_low <= $by_high} {
          return 1
        }
      }
    }
  }
  return 0
}

proc patch_window_nets {cells} {
  if {[llength $cells] == 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr {20 * $dbu}]
  set nets {}

  # Pins near new cells.
  set pin_buckets [bucket_boxes [window_boxes $cells [expr {round($::env(ECO_PATCH_WINDOW_UM) * $dbu)}]] $bucket]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![in_boxes $pin_buckets $bucket [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]
          && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        dict set nets [$net getName] 1
      }
    }
  }
  set pin_nets [dict size $nets]

  # Kept wires over new cells.
  set wire_buckets [bucket_boxes [window_boxes $cells [expr {round($::env(ECO_WIRE_WINDOW_UM) * $dbu)}]] $bucket]
  set low_layers {li1 met1 met2 mcon via}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [dict exists $nets [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set found 0
    while {!$found && [$itr getNextPath $path]} {
      while {[$itr getNextShape $shape]} {
        set layer [$shape cget -layer]
        if {$layer eq "NULL" || [$layer getName] ni $low_layers} {
          continue
        }
        set box [[$shape cget -shape] getBox]
        if {[in_boxes $wire_buckets $bucket [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          set found 1
          break
        }
      }
    }
    if {$found} {
      dict set nets [$net getName] 1
    }
  }
  lappend ::eco_reroute {*}[dict keys $nets]
  utl::info FLW 1105 "Patch: $pin_nets nets with pins near [llength $cells] new cells and\
    [expr {[dict size $nets] - $pin_nets}] more with wires over them are routed again."
}


global_connect
set file [open $::env(ECO_DIR)/patch_cells.txt w]
foreach inst $added_cells {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
close $file
utl::info FLW 1103 "Patch: [llength $added_cells] cells added, one of them the register [dict get $patch new_register]; no cell removed."
