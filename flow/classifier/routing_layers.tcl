# Lower layers keep more tracks free, which shortens detailed routing. These
# are set at global routing and not in the floorplan, so that the placer
# never read them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.15

