# PATCH CONES
# The cones of the changed registers, as flow/classifier_eco/cones.py took
# them from the patched netlist, go into the routed top. Registers keep their
# cells and names; their old cones are swept once nothing reads them.
package require json
set file [open $::env(ECO_CONES)]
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

# OLD CONES
# Logic behind each kept register's data pin, back to registers, macros and
# ports. What of it is left unread after the new cones are in is removed.
set old_cone {}
proc collect_cone {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $::old_cone $name] || [is_register_cell $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set ::old_cone $name 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        collect_cone [$input getNet]
      }
    }
  }
}
foreach register [dict get $patch registers] {
  if {![dict get $register new]} {
    collect_cone [[[register_inst [dict get $register base]] findITerm D] getNet]
  }
}

# NEW REGISTERS
# A new register is a scan flop, clocked and scan-enabled as the first kept
# register of the patch, and stitched into the chain just ahead of it.
set first {}
foreach register [dict get $patch registers] {
  if {![dict get $register new]} {
    set first [register_inst [dict get $register base]]
    break
  }
}
set scan_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_1]
set added_registers 0
foreach register [dict get $patch registers] {
  if {![dict get $register new]} {
    continue
  }
  set base [dict get $register base]
  set inst [odb::dbInst_create $block $scan_master "$prefix/[dict get $register name]"]
  set q_net [odb::dbNet_create $block "$prefix/$base"]
  [$inst findITerm Q] connect $q_net
  [$inst findITerm CLK] connect [[$first findITerm CLK] getNet]
  [$inst findITerm SCE] connect [[$first findITerm SCE] getNet]
  set chain_net [[$first findITerm SCD] getNet]
  [$first findITerm SCD] disconnect
  [$first findITerm SCD] connect $q_net
  [$inst findITerm SCD] connect $chain_net
  $inst setLocation {*}[$first getLocation]
  $inst setPlacementStatus PLACED
  dict set registers $base $inst
  incr added_registers
}

# CUT POINTS
proc cut_net {reference} {
  switch [dict get $reference kind] {
    register {
      set net [[[register_inst [dict get $reference register]] findITerm [dict get $reference pin]] getNet]
    }
    input {
      set net NULL
      foreach pin [dict get $reference pins] {
        set slash [string last / $pin]
        set inst [$::block findInst "$::prefix/[string range $pin 0 [expr {$slash - 1}]]"]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            break
          }
        }
      }
    }
    new {
      set id [dict get $reference net]
      set net [$::block findNet "$::prefix/eco_net_$id"]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "$::prefix/eco_net_$id"]
      }
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 1102 "Patch: no net in the routed top for $reference."
  }
  return $net
}

# NEW CELLS
set added_cells {}
dict for {cell_name cell} [dict get $patch cells] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  set inst [odb::dbInst_create $block $master "$prefix/eco$cell_name"]
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [cut_net $reference]
  }
  lappend added_cells $inst
}

# DATA PINS
foreach register [dict get $patch registers] {
  set data [[register_inst [dict get $register base]] findITerm D]
  $data disconnect
  $data connect [cut_net [dict get $register data]]
}

# FIRST PLACES
# Each new cell starts at the mean place of the registers that it feeds, so
# that the decode lies beside the settings and not in the channel between
# their inputs; legalization then moves it to free sites nearby.
set dbu [$block getDbUnitsPerMicron]
foreach inst $added_cells {
  set cell_name [string range [$inst getName] [string length "$prefix/eco"] end]
  set sum_x 0
  set sum_y 0
  set sinks [dict get $patch cells $cell_name sinks]
  foreach base $sinks {
    lassign [[register_inst $base] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[llength $sinks] == 0} {
    utl::error FLW 1104 "Patch: cell $cell_name feeds no register of the patch."
  }
  $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $inst setPlacementStatus PLACED
}

# DEAD LOGIC
# Cells of the old cones whose outputs nobody reads any longer go, with the
# antenna diodes on their nets.
proc is_load {iterm} {
  expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"}
}
set removed 0
set removed_names {}
set swept 1
while {$swept} {
  set swept 0
  foreach name [dict keys $old_cone] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set read 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        lappend outputs $net
        if {[llength [$net getBTerms]] > 0} {
          set read 1
        }
        foreach other [$net getITerms] {
          if {[is_load $other]} {
            set read 1
          }
        }
      }
    }
    if {$read} {
      continue
    }
    lappend removed_names $name
    odb::dbInst_destroy $inst
    foreach net $outputs {
      foreach other [$net getITerms] {
        odb::dbInst_destroy [$other getInst]
      }
      odb::dbNet_destroy $net
    }
    incr removed
    set swept 1
  }
}
# ROOM FOR THE ROUTER
# Kept wires near new cells are fixed obstacles to the changed nets, and the
# incremental global route leaves the detailed router little room round the
# register block. With ECO_PATCH_WINDOW_UM set, every signal net with a pin
# on a cell within that distance of a given cell is routed again as well;
# clock pins are left out, so the clock nets keep their wires.
proc patch_window_nets {cells} {
  if {![info exists ::env(ECO_PATCH_WINDOW_UM)] || [llength $cells] == 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($::env(ECO_PATCH_WINDOW_UM) * $dbu)}]
  set bucket [expr {20 * $dbu}]
  set buckets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend buckets "[expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]" $inst
  }
  set nets {}
  foreach cell $cells {
    set box [$cell getBBox]
    set x_low [expr {[$box xMin] - $margin}]
    set y_low [expr {[$box yMin] - $margin}]
    set x_high [expr {[$box xMax] + $margin}]
    set y_high [expr {[$box yMax] + $margin}]
    for {set i [expr {$x_low / $bucket - 1}]} {$i <= $x_high / $bucket} {incr i} {
      for {set j [expr {$y_low / $bucket - 1}]} {$j <= $y_high / $bucket} {incr j} {
        if {![dict exists $buckets "$i $j"]} {
          continue
        }
        foreach inst [dict get $buckets "$i $j"] {
          set other [$inst getBBox]
          if {[$other xMax] < $x_low || [$other xMin] > $x_high || [$other yMax] < $y_low || [$other yMin] > $y_high} {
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
      }
    }
  }
  lappend ::eco_reroute {*}[dict keys $nets]
  utl::info FLW 1105 "Patch: [dict size $nets] nets near [llength $cells] new cells are routed again."
}
patch_window_nets $added_cells

global_connect
set file [open $::env(ECO_DIR)/patch_cells.txt w]
foreach inst $added_cells {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed_names {
  puts $file "removed $name"
}
close $file
utl::info FLW 1103 "Patch: [llength $added_cells] cells and $added_registers registers added, $removed cells of the old cones removed."
