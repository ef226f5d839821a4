# ROUTING LAYER ADJUSTMENTS
# Lower layers keep more tracks free, which shortens detailed routing. met1 is
# held at 0.45, because the lane has no met5 and 0.6 left met1 and met3 short of
# horizontal tracks. These are set here and not in the floorplan, so that the
# placer never read them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15

# REPAIR SETTINGS
set hook_dir [file dirname [info script]]
source [file join $hook_dir tie_padding.tcl]
source [file join $hook_dir hold_cells.tcl]
