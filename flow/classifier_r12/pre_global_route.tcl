# The released hook before the global route, with the clock nets below the
# H-tree routed on met3 to met5.
#
# On top-r12-7's global route, u_density0's registers arrived up to 5.93 ns
# and its SRAM's clk1 pin at 6.94 ns at the slow corner, against 4.76 to
# 4.92 ns on the placement estimate after the tree: the unit root's net from
# the west tap (881 um) and the branch net to the north (875 um) gained 0.9
# and 1.6 ns of stage delay on the global route's parasitics. The estimate
# takes clock wires as met3 (the platform's set_wire_rc -clock), while the
# released setting lets the router put clock nets on met1 and met2, whose
# resistance per micron is 5.7 times met3's. The global route's repair then
# mended hold against those arrivals, crowded u_density0 with delay cells,
# and legalization moved cells there by up to 57.3 um.
source flow/classifier/pre_global_route.tcl
set_routing_layers -signal met1-met5 -clock met3-met5
utl::info FLW 1168 "Clock nets route on met3 to met5."
