# LANE ABSTRACT
# The top's database holds the lane's abstract as it was read at the
# floorplan. When that abstract came from an earlier lane layout, its
# obstructions are replaced by those of the lane LEF that the top is signed
# off with, so that the database and the LEF agree; the merged GDS is checked
# by the design rule check in full.
proc lef_obstructions {file macro} {
  set obstructions {}
  set in_macro 0
  set in_obs 0
  set layer {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "MACRO"} {
      set in_macro [expr {[lindex $words 1] eq $macro}]
    } elseif {$in_macro && [lindex $words 0] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$in_obs && [lindex $words 0] eq "RECT"} {
      lappend obstructions [list $layer {*}[lrange $words 1 4]]
    } elseif {$in_obs && [lindex $words 0] eq "END"} {
      set in_obs 0
    } elseif {$in_obs} {
      utl::error FLW 961 "Unread line in the OBS section of $file: $line"
    }
  }
  close $handle
  return $obstructions
}

set lane_lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) */lane.lef]
set master [[ord::get_db] findMaster lane]
if {$lane_lef eq "" || $master eq "NULL"} {
  utl::error FLW 962 "The lane LEF ($lane_lef) or the lane master is missing."
}
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set wanted {}
foreach obstruction [lef_obstructions $lane_lef lane] {
  lassign $obstruction layer x1 y1 x2 y2
  lappend wanted [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
}
set held {}
foreach box [$master getObstructions] {
  lappend held [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The database keeps read masters fixed, so the LEF is read again as a
# library of its own under another name, the lanes take its master, and the
# old master is removed. This is done even when the obstructions match,
# since the pins' antenna values come from the routed lane
# (flow/lib/pin_antenna.py) and may have changed with it.
if {[lsort $held] eq [lsort $wanted]} {
  utl::info FLW 963 "The lane abstract's obstructions in the database match $lane_lef; its pins are read again."
} else {
  utl::info FLW 967 "The lane abstract's [llength $held] obstructions differ from the [llength $wanted] of $lane_lef."
}
# Not beside the final DEF: the GDS merge reads every LEF in that folder,
# and stopped on the lane macro named twice.
set copy_dir [file join $::env(OBJECTS_DIR) lane_abstract]
file mkdir $copy_dir
# Each reading takes a library name of its own, since the database keeps
# the library of an earlier reading (before the global route, then at the
# final report).
set copy_index 1
while {[[ord::get_db] findLib lane_pins_$copy_index] ne "NULL"} {
  incr copy_index
}
set copy [file join $copy_dir lane_pins_$copy_index.lef]
file copy -force $lane_lef $copy
set libs [[ord::get_db] getLibs]
read_lef -library $copy
set new_master {}
foreach lib [[ord::get_db] getLibs] {
  if {$lib ni $libs} {
    set new_master [$lib findMaster lane]
  }
}
if {$new_master eq {} || $new_master eq "NULL"} {
  utl::error FLW 965 "The lane master was not read again from $copy."
}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $master} {
    if {![$inst swapMaster $new_master]} {
      utl::error FLW 966 "[$inst getName] did not take the lane master of $copy."
    }
    incr swapped
  }
}
odb::dbMaster_destroy $master
utl::info FLW 964 "$swapped lanes took the master of $lane_lef."
