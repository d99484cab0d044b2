# A delivered SDC in a plain sta session: the hand-off netlist and SPEF at SS, the kit's Liberty
# (HUB_LIBS) and nothing of the sign-off installation, which scripts/check_handoff_sdc.sh hides
# HUB_HANDOFF is the hand-off folder and HUB_MODE the mode (func or shift).

set handoff $::env(HUB_HANDOFF)
set mode $::env(HUB_MODE)
set sdc $handoff/hubnerite_$mode.sdc
foreach path [list $handoff/hubnerite.v $handoff/hubnerite_ss.spef $sdc] {
    if {![file exists $path]} {
        puts "FAIL check_handoff_sdc: $path is missing"
        exit 1
    }
}

# Text
set input [open $sdc r]
set text [read $input]
close $input
set failures 0
foreach {pattern what} {
    {(?n)^\s*source\s} "sources a file"
    {at_mean_arrival|mean_clock_arrival|clock_arrival::} "calls the sign-off helper"
    {/opt/} "names a path of this installation"
} {
    if {[regexp $pattern $text]} {
        puts "FAIL check_handoff_sdc: hubnerite_$mode.sdc $what"
        incr failures
    }
}

# Session
foreach library $::env(HUB_LIBS) {
    read_liberty $library
}
read_verilog $handoff/hubnerite.v
link_design hubnerite
read_spef $handoff/hubnerite_ss.spef
if {[catch {read_sdc $sdc} message]} {
    puts "FAIL check_handoff_sdc: hubnerite_$mode.sdc does not read: $message"
    exit 1
}

# Propagated clocks
foreach clock {clk_core clk_reg} {
    if {![get_property [get_clocks $clock] is_propagated]} {
        puts "FAIL check_handoff_sdc: hubnerite_$mode.sdc leaves $clock ideal"
        incr failures
    }
}

# Reference registers
# The graph is built first, since a pin's arrival property crashes the session before that.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach clock {clk_core clk_reg} {
    set pattern [format {\[list -clock %s -reference_pin \[get_pins \{([^\}]+)\}\]\]} $clock]
    if {![regexp $pattern $text -> name]} {
        puts "FAIL check_handoff_sdc: hubnerite_$mode.sdc names no reference register for $clock"
        incr failures
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        puts "FAIL check_handoff_sdc: the reference pin $name of $clock is not one pin of the netlist"
        incr failures
        continue
    }
    puts "check_handoff_sdc: $mode $clock reference $name, arrival [get_property $pin arrival_max_rise] ps at SS"
}

puts [format "check_handoff_sdc: %s at SS, worst setup %.1f ps, worst hold %.1f ps" $mode $setup $hold]
if {$failures} {
    exit 1
}
puts "check_handoff_sdc: hubnerite_$mode.sdc reads without the sign-off installation"
