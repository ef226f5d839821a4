# CLOCK TWINS WITHIN REACH
# The released hook after the global route (flow/classifier/clock_twins.tcl)
# puts a twin of a clkbuf_16 whose register pins are slow at the centre of
# the loads that it takes over. For the model store and the stations those
# loads lie on both sides of an SRAM or along a lane, so the centre falls on
# the macro, and legalization moved the twin up to 143.9 um (top-r12-6).
# Here the same mend is made first, with the twin on the site of the load
# cell nearest that centre, which is a row that legalization keeps, and in
# up to three passes against a lower slew, so that the released step finds
# nothing left to mend. Every register group's arrival on the global route
# is printed before and after.
#
# Sourced by flow/classifier_r12/post_global_route.tcl inside the flow's
# procedure, with the global route's parasitics estimated and the clocks
# propagated. ::r12_twin_slew_ns is the slew at the slow corner above which
# a clock buffer is mended.
set block [ord::get_db_block]
set next_size {clkbuf_1 clkbuf_2 clkbuf_2 clkbuf_4 clkbuf_4 clkbuf_8 clkbuf_8 clkbuf_16}

# Register clock pins by the clock buffer that drives them, with the worst
# slew of each buffer's pins.
proc r12_twin_worst_pins {limit} {
  set worst {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set name [[[$net getFirstOutput] getInst] getName]
    if {![dict exists $worst $name] || [lindex [dict get $worst $name] 1] < $slew} {
      dict set worst $name [list $iterm $slew]
    }
  }
  return $worst
}

# Arrival of the clk register clock pins by unit, for the record.
proc r12_twin_arrivals {label} {
  set groups {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_lane* $name]} {
      continue
    }
    set unit [lindex [split $name /] 0]
    if {[string match {u_*station*} $unit] || [string match {u_input*} $unit] || [string match {u_output*} $unit]} {
      set unit stations
    }
    dict lappend groups $unit [get_property $pin arrival_max_rise]
  }
  set all {}
  dict for {unit arrivals} $groups {
    lappend all {*}$arrivals
    utl::info FLW 1161 [format "Clock twins, %s: %-14s %4d pins %.3f to %.3f ns" $label $unit [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  utl::info FLW 1162 [format "Clock twins, %s: top registers %.3f to %.3f ns" $label \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

r12_twin_arrivals "before"
set twins 0
set sized 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set worst_pins [r12_twin_worst_pins $::r12_twin_slew_ns]
  if {[dict size $worst_pins] == 0} {
    break
  }
  global_route -start_incremental
  dict for {name worst} $worst_pins {
    lassign $worst worst_iterm slew
    set driver [$block findInst $name]
    set master [[$driver getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(clkbuf_[0-9]+)$} $master -> size]} {
      utl::warn FLW 1163 [format "%s (%s) gives a clock slew of %.3f ns, and is not mended." $name $master $slew]
      continue
    }
    if {[dict exists $next_size $size]} {
      # The tree's own stages stand FIRM, where legalization would leave a
      # larger cell over its neighbours (three clkbuf_16 over tap cells,
      # DPL-0033, in top-r12-8's first global route): a resized one may move.
      if {[$driver getPlacementStatus] eq "FIRM"} {
        $driver setPlacementStatus PLACED
      }
      set held [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[dict get $next_size $size]]
      $driver setDoNotTouch $held
      incr sized
      utl::info FLW 1164 [format "Pass %d: clock buffer %s from %s to %s (%.3f ns)" $pass $name $size \
        [dict get $next_size $size] $slew]
      continue
    }
    set out_net [[$driver findITerm X] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $driver && [$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] < 2} {
      utl::warn FLW 1165 [format "%s drives one load at a clock slew of %.3f ns, and is not mended." $name $slew]
      continue
    }

    # The loads are split at the median across the longer side of their box,
    # and the half with the worst pin goes to the twin.
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set first [lrange $loads 0 [expr {$half - 1}]]
    set moved [expr {[lsearch -exact -index 2 $first $worst_iterm] >= 0 ? $first : [lrange $loads $half end]}]
    set sum_x 0
    set sum_y 0
    foreach load $moved {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set centre_x [expr {$sum_x / [llength $moved]}]
    set centre_y [expr {$sum_y / [llength $moved]}]
    set site {}
    foreach load $moved {
      set distance [expr {abs([lindex $load 0] - $centre_x) + abs([lindex $load 1] - $centre_y)}]
      if {$site eq {} || $distance < [lindex $site 2]} {
        set site [list [lindex $load 0] [lindex $load 1] $distance]
      }
    }

    set count 0
    while {[$block findInst r12_clock_twin_$count] ne "NULL"} {
      incr count
    }
    set twin_name r12_clock_twin_$count
    set twin [odb::dbInst_create $block [$driver getMaster] $twin_name]
    $twin setLocation [lindex $site 0] [lindex $site 1]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    set twin_net [odb::dbNet_create $block ${twin_name}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm X] connect $twin_net
    foreach load $moved {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $twin_net
    }
    incr twins
    utl::info FLW 1166 [format "Pass %d: %s (%.3f ns) shares %d of its %d loads with %s, %.1f um from their centre" \
      $pass $name $slew [llength $moved] [llength $loads] $twin_name \
      [expr {[lindex $site 2] / double([$block getDbUnitsPerMicron])}]]
  }
  detailed_placement
  global_route -end_incremental
  # As in the released hook: an estimate on placement empties the stale set
  # that the edits leave, before the estimate on the global route.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
set left [dict size [r12_twin_worst_pins $::r12_twin_slew_ns]]
utl::info FLW 1167 [format "Clock twins: %d twins and %d sizes in %d passes, %d clock buffers still over %.2f ns." \
  $twins $sized [expr {$pass - 1}] $left $::r12_twin_slew_ns]
r12_twin_arrivals "after"
