# CLOCK BUFFER TWINS
# Every clock buffer that gives a register clock pin a slew over
# ::clock_twin_slew_ns (at the slowest corner that the session times) is
# mended: a smaller clkbuf takes the next size, and a clkbuf_16 gets a twin
# on the same input that drives the half of its loads on the side of the
# worst pin. The twins are named ::clock_twin_prefix with a count. Sourced
# by the hook after the top's global route and by the top's ECO edits.
set block [ord::get_db_block]
set next_size {clkbuf_1 clkbuf_2 clkbuf_2 clkbuf_4 clkbuf_4 clkbuf_8 clkbuf_8 clkbuf_16}
set worst_pin {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $::clock_twin_slew_ns} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver {}
  foreach net_iterm [$net getITerms] {
    if {[$net_iterm isOutputSignal]} {
      set driver [$net_iterm getInst]
    }
  }
  if {$driver eq {}} {
    continue
  }
  set name [$driver getName]
  if {![dict exists $worst_pin $name] || [lindex [dict get $worst_pin $name] 1] < $slew} {
    dict set worst_pin $name [list $iterm $slew]
  }
}

set clones 0
dict for {name worst} $worst_pin {
  lassign $worst worst_iterm slew
  set driver [$block findInst $name]
  set master [[$driver getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(clkbuf_[0-9]+)$} $master -> size]} {
    utl::warn FLW 955 "$name ($master) gives a clock slew of $slew ns, and is not mended."
    continue
  }
  if {[dict exists $next_size $size]} {
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[dict get $next_size $size]]
    $driver setDoNotTouch $held
    utl::info FLW 957 [format "clock buffer %s from %s to %s (%.3f ns)" $name $size [dict get $next_size $size] $slew]
    continue
  }

  # The loads are split at the median across the longer side of their box.
  set out_net [[$driver findITerm X] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $driver} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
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
  set clone_name ${::clock_twin_prefix}_$clones
  set clone [odb::dbInst_create $block [$driver getMaster] $clone_name]
  $clone setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  set clone_net [odb::dbNet_create $block ${clone_name}_net]
  $clone_net setSigType CLOCK
  [$clone findITerm X] connect $clone_net
  foreach load $moved {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $clone_net
  }
  incr clones
  utl::info FLW 958 [format "%s (%s, %.3f ns) shares %d of its %d loads with %s" \
    $name $size $slew [llength $moved] [llength $loads] $clone_name]
}

