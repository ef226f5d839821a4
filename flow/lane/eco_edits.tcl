# TIE CELLS
# A tie cell that drives many pins across the block gave a 4.5 ns slew at the
# slow corner. Its pins are split by module and by square tiles of tile_um
# into groups of at most tie_group, and each group gets a tie cell of its own
# at its centre. Groups taken along x alone spanned the lane's height: the
# ECO's route then had 25% more wire than the lane and 2,503 violations after
# its second iteration.
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set tie_group 12
set tile [expr {25 * [$block getDbUnitsPerMicron]}]
set tie_count 0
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
      dict lappend modules [list [file dirname [$load getName]] [expr {$x / $tile}] [expr {$y / $tile}]] [list $x $y $iterm]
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
