namespace eval repeater_sites {
  # Strip widths beside a macro edge, in um. A buf_16 is 8.28 um wide and
  # one row (2.72 um) high. The rows do not start at the SRAM edges, so a
  # strip along a north or south edge covers the part row and two rows.
  variable edge_strip_um 6.2
  variable side_strip_um 10.0
}

# SRAMs and lanes as {name x_min y_min x_max y_max}, in database units
proc repeater_sites::macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $macros
}

# Repeater strips along every macro edge that faces the core, clipped to the
# core. The strips lie in the channels, the die margins and along the spine
# edges, where every planned repeater of the pre-route repair is placed.
proc repeater_sites::strips {} {
  variable edge_strip_um
  variable side_strip_um
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set edge [expr {round($edge_strip_um * $dbu)}]
  set side [expr {round($side_strip_um * $dbu)}]
  set strips {}
  foreach macro [macros] {
    lassign $macro name x0 y0 x1 y1
    foreach box [list \
                   [list $x0 [expr {$y1}] $x1 [expr {$y1 + $edge}]] \
                   [list $x0 [expr {$y0 - $edge}] $x1 $y0] \
                   [list [expr {$x0 - $side}] $y0 $x0 $y1] \
                   [list $x1 $y0 [expr {$x1 + $side}] $y1]] {
      lassign $box bx0 by0 bx1 by1
      set bx0 [expr {max($bx0, [$core xMin])}]
      set by0 [expr {max($by0, [$core yMin])}]
      set bx1 [expr {min($bx1, [$core xMax])}]
      set by1 [expr {min($by1, [$core yMax])}]
      if {$bx1 - $bx0 < $dbu || $by1 - $by0 < $dbu} {
        continue
      }
      lappend strips [list $bx0 $by0 $bx1 $by1]
    }
  }
  return $strips
}
