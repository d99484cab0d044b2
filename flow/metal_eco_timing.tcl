# Timing of a metal-only ECO on its extracted parasitics
# Writes the input pins that miss the hold margin at any corner to HUB_ECO_HOLD, for the repair
# phase of metal_eco.tcl. A setup miss fails, since spare cells and wires can't win it back. With
# HUB_ECO_FINAL=1 a hold miss fails too.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HUB_FLOW_DIR)/lib.tcl
source $::env(HUB_FLOW_DIR)/reports.tcl
source $::env(HUB_FLOW_DIR)/summary.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set summary $::env(REPORTS_DIR)/eco_timing_[expr {[info exists ::env(HUB_ECO_FINAL)] ? "final" : "first"}].txt
hub_timing_summary $summary
puts [exec head -6 $summary]

# Margins, in ps, as the flow's ECO stage keeps them against sign-off
set hold_margin 5.0
set setup_margin 0.0

set setup [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100 -endpoint_path_count 1]
set misses {}
foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port]} {
        puts "FAIL metal_eco: hold at the port [get_full_name $pin] can't take a spare delay cell"
        exit 1
    }
    set iterm [sta::sta_to_db_pin $pin]
    lappend misses "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts [format "hold: %s %.1f ps" [get_full_name $pin] [get_property $end slack]]
}
set output [open $::env(HUB_ECO_HOLD) w]
puts $output [join [lsort -unique $misses] "\n"]
close $output

if {[llength $setup]} {
    puts "FAIL metal_eco: [llength $setup] endpoints miss setup, which spare cells and wires can't mend"
    exit 1
}
if {[info exists ::env(HUB_ECO_FINAL)] && [llength $misses]} {
    puts "FAIL metal_eco: [llength $misses] inputs still miss the hold margin after the repair"
    exit 1
}
puts "metal_eco timing: [llength $misses] inputs under the hold margin of $hold_margin ps"
