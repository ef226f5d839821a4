# OpenROAD and OpenSTA read no parameter override on an instance, so the lane
# black boxes lose theirs. Every lane is built at its own default.
set lane_cells [tee -q -s result.string dump t:lane]
set parameters {}
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $lane_cells] {
  lappend parameters $name
}
foreach name [lsort -unique $parameters] {
  setparam -unset $name t:lane
}
