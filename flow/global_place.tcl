# Before global placement: constraints with derates, the bit-slice columns, then the spare islands

source $::env(HUB_FLOW_DIR)/timing.tcl
source $::env(HUB_FLOW_DIR)/slices.tcl
source $::env(HUB_FLOW_DIR)/spares.tcl
