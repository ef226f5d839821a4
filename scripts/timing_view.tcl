# One corner per session. With several corners loaded, write_timing_model
# takes the slow clock-to-output into the fast view.
foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}
read_db $::env(VIEW_DB)

# The parasitics go in ahead of the constraints, so that the mean clock arrival
# that the port budgets count from includes the wires.
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# Port drivers are kept out of the model, or the clock port's driver would be
# added to every clocked arc. The port budgets count from the built tree.
set ::clock_tree_built 1
rename ::set_driving_cell ::view_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename ::set_driving_cell {}
rename ::view_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# A load set by the SDC is timed wrongly until the parasitics are read again.
read_spef $::env(VIEW_SPEF)

# PARASITICS
# Drivers that load nothing, such as unused Q_N pins, SRAM outputs and tie
# cells, have no net in the SPEF. Every other driver must be annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
  set driver [string trim $line]
  if {$driver eq "" || [string match Found* $driver]} {
    continue
  }
  if {[llength [get_pins -quiet $driver]]} {
    set net [get_nets -quiet -of_objects [get_pins $driver]]
  } elseif {[llength [get_ports -quiet $driver]]} {
    set net [get_nets -quiet $driver]
  } else {
    puts "unannotated driver $driver, not found in the netlist"
    incr unannotated
    continue
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads} {
    puts "unannotated driver $driver on net [get_full_name $net]"
    incr unannotated
  }
}
if {$unannotated} {
  puts "FAIL $unannotated drivers with loads have no parasitics in $::env(VIEW_SPEF)"
  exit 1
}

# VIEWS
set name $::env(VIEW_NAME)
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) -cell_name $name $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
