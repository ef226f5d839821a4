source flow/lane/eco_edits.tcl

# NET NAMES
# The clock balance of lane-r12-10 named each stage's output net after the
# stage itself. The SPEF reader then takes the net's internal nodes (NAME:48)
# for pins of the cell and drops them (STA-1652), so such nets are renamed.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_clock
    incr renamed
  }
}
utl::info FLW 1153 "ECO: $renamed nets renamed apart from their cells."
