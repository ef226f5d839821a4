# LIBRARIES AND DATABASE
# Slew, capacitance and setup are repaired ahead of the global route, at the
# slow corner. The slew repair reads the constraints with the scan enable
# free, so that its net is repaired too (held at 0, it was left alone, and
# 55 scan enable pins of lane-16 ended over the limit); the setup repair then
# holds it at 0, as the functional mode does, so that the flow's scan enable
# paths are not chased. The tree's database is read and the repaired one is
# written where the global route reads it.
foreach file $::env(REPAIR_LIBS) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkbuf_*}
source flow/lib/tie_padding.tcl

# SCAN INPUT BUFFERS
# Each chain's first register can lie anywhere in the lane, so the buffer at a
# scan_in pin drives a long net, which the antenna repair loads with diodes
# as well. On lane-14 a buf_4 there left scan_in[0] 0.115 ns short of its
# 2.0 ns input budget at sign-off (185 fF, 0.80 ns slew).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match "*_scan_in_*_buffer" [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
    utl::info FLW 978 "[$inst getName] is now a buf_16."
  }
}

# CLOCK CELLS
# The repairs below took the gates that the clock balance upsized back to
# sdlclkp_1 (lane-r12-8: g_tree[5].g_word[1] then 0.1 ns late). Held as
# dont_touch, a gate stops the slew repair at its enable (RSZ-3006), so the
# balance's sizes are noted here and put back after the repairs.
set clock_sizes {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]] || [string match clock_balance* [$inst getName]]} {
    dict set clock_sizes [$inst getName] [[$inst getMaster] getName]
  }
}

# REPAIR
# Sign-off of lane-14 found 286 pins over the slew limit (1.47 ns at the slow
# corner) and 46 over capacitance, on nets that no stage after the tree had
# repaired. The repair aims at 0.75 ns, half the limit, with a 30% capacitance
# margin, for the longer routed wires and the diodes of the antenna repair.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
utl::info FLW 976 "Before repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over."
set_max_transition 0.75 [current_design]
repair_design -cap_margin 30 -match_cell_footprint -verbose
detailed_placement

# SETUP
# Release 1.2 repairs to the flow's setup margin, 0.35 ns, so that the port
# cells of the 2.0 ns and 1.5 ns budgets are sized.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
utl::info FLW 979 "Setup before repair: [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns."
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
set restored 0
dict for {name master} $clock_sizes {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
utl::info FLW 1152 "$restored clock cells given back the sizes of the clock balance."
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 980 "Setup after repair: [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns."
utl::info FLW 977 "After repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over (against 0.75 ns)."
write_db $::env(RESULTS_DIR)/4_cts.odb
