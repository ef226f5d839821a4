# LIBRARIES AND DATABASE
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
# Sign-off's functional constraints, on the extracted parasitics of each
# corner. With the scan enable free, as in the flow, the enable's own paths
# gave 1,160 setup endpoints that sign-off never times.
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] hold_cells.tcl]
source [file join [file dirname [info script]] tie_padding.tcl]

# SNAPSHOT
# Each net's pins and each cell's master and place, to find what the repairs
# change.
remove_fillers
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# TIE CELLS
# A tie cell that drives many pins across the block gave a 4.5 ns slew at the
# slow corner. Its pins are split by module and then by position into groups
# of at most tie_group, and each group gets a tie cell of its own at its
# centre. One tie cell per pin (3,037 of them) left 34,000 routing violations
# after the first iteration of the detailed route.
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set tie_group 12
set tie_count 0
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  foreach port {LO HI} {
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] <= $tie_group + 1} {
      continue
    }
    set modules {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} {
        continue
      }
      lassign [$load getLocation] x y
      dict lappend modules [file dirname [$load getName]] [list $x $y $iterm]
    }
    set first 1
    dict for {module loads} $modules {
      set loads [lsort -integer -index 0 $loads]
      for {set start 0} {$start < [llength $loads]} {incr start $tie_group} {
        set group [lrange $loads $start [expr {$start + $tie_group - 1}]]
        set sum_x 0
        set sum_y 0
        foreach load $group {
          incr sum_x [lindex $load 0]
          incr sum_y [lindex $load 1]
        }

        # The first group keeps the old tie cell, which moves to it.
        if {$first} {
          set first 0
          $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
          dict set moved [$inst getName] 1
          continue
        }
        set tie [odb::dbInst_create $block $tie_master "eco_tie_$tie_count"]
        set tie_net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
        $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $tie setPlacementStatus PLACED
        [$tie findITerm $port] connect $tie_net
        foreach load $group {
          set iterm [lindex $load 2]
          $iterm disconnect
          $iterm connect $tie_net
        }
        incr tie_count
      }
    }
  }
}
utl::info FLW 950 "ECO: $tie_count tie cells added."

# SCAN INPUT BUFFERS
# The chains join their scan_in ports after placement, so these ports got no
# buffer from the flow.
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] findITerm X] ne "NULL" && [llength [$net getITerms]] == 1} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set name "eco_[string map {[ _ ] {}} [$bterm getName]]_buffer"
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {([$box yMax] + 4 * $dbu) / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    utl::info FLW 951 "ECO: buffer $name on [$bterm getName]."
  }
}
global_connect

# REPAIR
repair_design -match_cell_footprint
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 \
  -match_cell_footprint

# LEGALIZATION
# Cells that kept their master stay where they are, and only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
utl::info FLW 952 "ECO: $changed nets to route again."
global_route -end_incremental

# ROUTE AND FILL
set route_args [list -output_drc $::env(ECO_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(ECO_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_DIR)/6_1_fill.odb
