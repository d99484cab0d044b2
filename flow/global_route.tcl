# Before global routing: layers and capacity

# Signals route on M2 to M7 and the clock tree on M4 to M7, which its wire estimate assumed.
# A quarter of each layer is held back for the detailed router.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The legalization after the global route's repair may move a slice register that the repair
# widened (flow/slices_status.tcl). The post-route script fixes them again.
source $::env(HUB_FLOW_DIR)/slices_status.tcl
hub_slices_status PLACED
