# ROUTING LAYERS
# The top's layers and adjustments, as in its flow. The H-tree nets are held
# and keep their met4 and met5 wires.
source flow/classifier/routing_layers.tcl
set_routing_layers -signal met1-met5 -clock met1-met5
