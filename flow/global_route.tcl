# Before global routing: layers and capacity

# Signals route on M2 to M7 and the clock tree on M4 to M7, which its wire estimate assumed.
# A quarter of each layer is held back for the detailed router.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The repairs after the global route leave the slice registers' size alone (hub_hold_slices)
source $::env(HUB_FLOW_DIR)/slices_hold.tcl
hub_hold_slices 1
