# Timing of a metal-only ECO on its extracted parasitics, one corner a session
# HUB_ECO_CORNER=fast finds the inputs under the hold margin at FF and their short paths. The slow
# session after it fails on a setup miss, which spare cells and wires can't win back, and writes
# the hold list HUB_ECO_HOLD for the repair phase of metal_eco.tcl. With HUB_ECO_FINAL=1 a hold
# miss fails too.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HUB_FLOW_DIR)/lib.tcl

proc eco_fail {text} {
    puts "FAIL metal_eco: $text"
    exit 1
}

# A session holds one corner, since with both loaded the fast view can get the slow delays.
set corner [expr {[info exists ::env(HUB_ECO_CORNER)] ? $::env(HUB_ECO_CORNER) : ""}]
if {$corner ni {fast slow} || $::env(CORNERS) ne $corner} {
    eco_fail "timing: HUB_ECO_CORNER is '$corner' and CORNERS '$::env(CORNERS)', not fast or slow alone"
}
set step [expr {[info exists ::env(HUB_ECO_FINAL)] && $::env(HUB_ECO_FINAL) eq "1" ? "final" : "first"}]

# Hold margin, in ps, as the flow's ECO stage keeps it against sign-off. HUB_ECO_HOLD_MARGIN
# raises it only to try the repair on a scratch copy.
set hold_margin 5.0
if {[info exists ::env(HUB_ECO_HOLD_MARGIN)] && $::env(HUB_ECO_HOLD_MARGIN) ne ""} {
    set hold_margin $::env(HUB_ECO_HOLD_MARGIN)
}
if {![string is double -strict $hold_margin]} {
    eco_fail "timing: the hold margin '$hold_margin' is no number"
}
set setup_margin 0.0

load_design 6_final.odb 6_final.sdc
if {[catch {read_spef $::env(RESULTS_DIR)/6_final.spef} message]} {
    eco_fail "timing: $::env(RESULTS_DIR)/6_final.spef can't be read: $message"
}
set block [ord::get_db_block]
set misses_file $::env(RESULTS_DIR)/eco_hold_${step}_fast.tsv

# Summary of the corner
set scene [sta::find_scene $corner]
set summary $::env(REPORTS_DIR)/eco_timing_${step}_$corner.txt
set output [open $summary w]
puts $output [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
puts $output "failing endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
close $output
report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -group_path_count 3 \
    -fields {slew cap fanout} -digits 1 >> $summary
puts [exec head -2 $summary]

# Name of an STA pin in the database: INSTANCE/PIN, or a port's name
proc eco_db_name {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    set iterm [sta::sta_to_db_pin $pin]
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

if {$corner eq "fast"} {
    # Hold misses at FF
    # Each with its short path from the launching pin on, as STA names.
    set misses {}
    foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
            -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        set slack [get_property $end slack]
        set start [get_full_name [get_property $end startpoint]]
        set path [lmap point [get_property $end points] {get_full_name [get_property $point pin]}]
        if {[$pin is_top_level_port]} {
            eco_fail "hold at the port [get_full_name $pin] can't take a spare delay cell"
        }
        set first [lsearch -exact $path $start]
        if {$first < 0} {
            eco_fail "timing: the hold path to [get_full_name $pin] does not pass its startpoint $start"
        }
        lappend misses [list [get_full_name $pin] $slack {*}[lrange $path $first end]]
        puts [format "hold: %s %.1f ps" [get_full_name $pin] $slack]
    }
    set output [open $misses_file w]
    foreach miss $misses {
        puts $output [join $miss "\t"]
    }
    close $output
    if {$step eq "final" && [llength $misses]} {
        eco_fail "[llength $misses] inputs still miss the hold margin of $hold_margin ps at FF after the repair"
    }
    puts "metal_eco timing: [llength $misses] inputs under the hold margin of $hold_margin ps at FF"
    exit 0
}

# Setup misses at SS
set setup_misses [llength [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100 \
    -endpoint_path_count 1]]

# Hold list
# The fast session of this step wrote the misses; a list older than the parasitics is stale.
if {![file exists $misses_file] || [file mtime $misses_file] < [file mtime $::env(RESULTS_DIR)/6_final.spef]} {
    eco_fail "timing: $misses_file is missing or older than the parasitics; the fast session runs first"
}
set input [open $misses_file r]
set misses {}
foreach line [split [read $input] "\n"] {
    if {$line ne ""} {
        lappend misses [split $line "\t"]
    }
}
close $input

proc eco_setup {pin} {
    set slack [get_property $pin slack_max]
    return [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.1f $slack] : "inf"}]
}

set lines [dict create]
foreach miss $misses {
    set path [lassign $miss name hold]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        eco_fail "timing: pin $name of the fast session is not found at SS"
    }
    set db_name [eco_db_name $pin]
    dict lappend lines $name [join [list hold $db_name [format %.1f $hold] [eco_setup $pin]] "\t"]

    # Inputs of the short path, from the end backwards, each with its driver
    for {set index [expr {[llength $path] - 2}]} {$index > 0} {incr index -1} {
        set load [sta::find_pin [lindex $path $index]]
        if {[get_property $load direction] ne "input" || [$load is_top_level_port]} continue
        set driver [sta::find_pin [lindex $path [expr {$index - 1}]]]
        dict lappend lines $name [join [list branch $db_name [eco_db_name $driver] [eco_db_name $load] [eco_setup $load]] "\t"]
    }
}

# Delay of each spare delay kind at SS, tried ahead of each listed input
# A trial cell joins the input's net and drives the input alone; its arc delay is read and the
# cell and its net go again. This runs after every slack is read, since it changes the nets.
set delay_masters {}
foreach kind {HB3xp67 HB1xp67 BUFx2} {
    set master ""
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [string match ${kind}_ASAP7_75t_* [[$inst getMaster] getName]]} {
            set master [$inst getMaster]
            break
        }
    }
    if {$master eq ""} {
        eco_fail "timing: no spare of the delay kind $kind"
    }
    lappend delay_masters $kind $master
}
foreach miss $misses {
    set name [lindex $miss 0]
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    set net [$iterm getNet]
    foreach {kind master} $delay_masters {
        set trial [odb::dbInst_create $block $master eco_trial]
        set trial_net [odb::dbNet_create $block eco_trial_net]
        [$trial findITerm A] connect $net
        $iterm disconnect
        $iterm connect $trial_net
        [$trial findITerm Y] connect $trial_net
        set delay 0.0
        foreach edge [get_timing_edges -from [get_pins eco_trial/A] -to [get_pins eco_trial/Y]] {
            foreach property {delay_max_rise delay_max_fall} {
                set delay [expr {max($delay, [get_property $edge $property])}]
            }
        }
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $trial
        odb::dbNet_destroy $trial_net
        if {$delay <= 0.0} {
            eco_fail "timing: no delay read for $kind ahead of $name"
        }
        dict lappend lines $name [join [list delay [eco_db_name [sta::find_pin $name]] $kind [format %.1f $delay]] "\t"]
    }
}

set output [open $::env(HUB_ECO_HOLD) w]
puts $output "# hold list, $step timing step: inputs under $hold_margin ps of hold slack at FF"
dict for {name pin_lines} $lines {
    puts $output [join $pin_lines "\n"]
}
close $output

if {$setup_misses} {
    eco_fail "$setup_misses endpoints miss setup at SS, which spare cells and wires can't mend"
}
puts "metal_eco timing: [llength $misses] inputs under the hold margin of $hold_margin ps at FF, no setup miss at SS"
