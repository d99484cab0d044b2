# After global routing and its repair: slew repair, then timing and the tree on global-route parasitics

source $::env(HUB_FLOW_DIR)/lib.tcl
source $::env(HUB_FLOW_DIR)/slices_status.tcl
source $::env(HUB_FLOW_DIR)/reports.tcl

# Slew after the setup repair
# The setup repair removes buffers, and with the spare islands in place it took part of the scan_en
# tree away: 148 scan enable pins in lane 11 saw up to 407 ps at SS against the 320 ps limit in the
# development build of release 1.2. The design repair runs once more on the global routes.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
hub_slices_status FIRM
global_connect
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
hub_clock_report $::env(REPORTS_DIR)/5_1_clock_tree.txt
hub_timing_summary $::env(REPORTS_DIR)/5_1_grt_summary.txt
puts [exec cat $::env(REPORTS_DIR)/5_1_clock_tree.txt]
puts [exec head -5 $::env(REPORTS_DIR)/5_1_grt_summary.txt]
