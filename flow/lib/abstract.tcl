# One corner per session. With several corners loaded, write_timing_model
# gives the fast view the slow clock-to-output, which hides hold at the top.
foreach file $::env(ABSTRACT_LIBS) {
  read_liberty $file
}
read_db $::env(ABSTRACT_DB)

# PARASITICS
# Read ahead of the constraints, since the port budgets take the tree's mean
# arrival when the SDC is read.
read_spef $::env(ABSTRACT_SPEF)
report_parasitic_annotation

# CONSTRAINTS
# Port drivers are left out while the SDC is read, because the timing model
# would fold the clock driver into every arc. Port budgets count from the
# built tree's mean arrival, as at sign-off.
set ::clock_tree_built 1
rename ::set_driving_cell ::abstract_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(ABSTRACT_SDC)
rename ::set_driving_cell {}
rename ::abstract_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# VIEWS
set name $::env(ABSTRACT_NAME)
write_timing_model -library_name ${name}_$::env(ABSTRACT_CORNER) -cell_name $name \
  $::env(ABSTRACT_DIR)/${name}_$::env(ABSTRACT_CORNER).lib
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
