# ROUTING LAYERS
# The lane's layers and adjustments, as in its flow.
source $::env(PLATFORM_DIR)/fastroute.tcl
source flow/lib/pre_global_route.tcl
