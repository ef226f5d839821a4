# LANE ECO EDITS
# The lane's ECO rounds of lane-12 and lane-15 split shared tie cells and
# buffered the scan_in ports here. The flow now does both itself: a tie cell
# for each constant load and a buffer on each scan_in port after global
# placement (flow/lane/post_global_place.tcl), made buf_16 before the global
# route (flow/lane/pre_route_repair.tcl). The round therefore makes no edits
# of its own and only repairs on the extracted parasitics.
utl::info FLW 950 "ECO: no lane edits; the flow makes the tie cells and scan_in buffers."
