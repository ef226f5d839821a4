# TIE SPLITTING
# split_ties gives the loads of every tie net with more than max_pins pins
# their own tie cells, in groups of at most group pins, by module and by
# square tiles of tile_um (a tile of 0 takes one group per module, for
# unplaced cells). The first group keeps the old tie cell. New cells and nets
# are named PREFIX_tie_N and PREFIX_tie_net_N; placed loads put each new cell
# at its group's centre. Returns the number of tie cells added.
proc split_ties {max_pins group tile_um prefix} {
  set block [ord::get_db_block]
  set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
  set tile [expr {max(1, int($tile_um * [$block getDbUnitsPerMicron]))}]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tie_master} {
      continue
    }
    foreach port {LO HI} {
      set net [[$inst findITerm $port] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] <= $max_pins} {
        continue
      }
      set keys {}
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} {
          continue
        }
        lassign [$load getLocation] x y
        set key [file dirname [$load getName]]
        if {$tile_um > 0} {
          lappend key [expr {$x / $tile}] [expr {$y / $tile}]
        }
        dict lappend keys $key [list $x $y $iterm]
      }
      set first 1
      dict for {key loads} $keys {
        set loads [lsort -integer -index 0 $loads]
        for {set start 0} {$start < [llength $loads]} {incr start $group} {
          set members [lrange $loads $start [expr {$start + $group - 1}]]
          set sum_x 0
          set sum_y 0
          foreach load $members {
            incr sum_x [lindex $load 0]
            incr sum_y [lindex $load 1]
          }
          set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
          if {$first} {
            set first 0
            if {[$inst isPlaced]} {
              $inst setLocation {*}$centre
            }
            continue
          }
          set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$count"]
          set tie_net [odb::dbNet_create $block "${prefix}_tie_net_$count"]
          if {[$inst isPlaced]} {
            $tie setLocation {*}$centre
            $tie setPlacementStatus PLACED
          }
          [$tie findITerm $port] connect $tie_net
          foreach load $members {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $tie_net
          }
          incr count
        }
      }
    }
  }
  return $count
}
