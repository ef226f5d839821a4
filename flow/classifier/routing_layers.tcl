# Lower layers keep more tracks free, which shortens detailed routing. These
# are set at global routing and not in the floorplan, so that the placer
# never read them.
# met1 was at 0.45 until top-20. top-19's global route detoured 83 nets
# around the band above the north-west SRAM (up to 4.6 mm for a 248 um net)
# while the routed band used 36% of its met1 tracks and the detailed route
# ended with no violation; at 0.35 the global route sees about a fifth more
# met1 there.
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.15

