# SCAN INPUT BUFFERS
# The chains join their scan_in ports after the flow's port buffering, so
# those ports would meet their first register with no buffer. Each unbuffered
# scan_in port gets a buf_4 inside the core next to its pin, named
# PREFIX_scan_in_N_buffer. Returns the number of buffers added.
proc buffer_scan_inputs {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set margin [expr {2 * $dbu}]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getMaster] eq [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    set name "${prefix}_[string map {[ _ ] {}} [$bterm getName]]_buffer"
    # The buffer is made in the database, since insert_buffer stops on the
    # parasitics that the placement step estimated before (EST-0104).
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    utl::info FLW 951 "Buffer $name on [$bterm getName]."
    incr count
  }
  global_connect
  return $count
}
