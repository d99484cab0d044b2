# Hold slack at FF and setup slack at SS of the map macros' write data pins
# usage: HUB_CHECK_ODB=6_final.odb HUB_SPEF=6_final.spef HUB_REPORT=map_write.txt \
#            openroad -exit -no_splash -threads 2 scripts/map_write_timing.tcl < /dev/null
# The script starts itself once for each corner, with HUB_CORNER and HUB_COLUMN set, since with
# both corners in one session the fast view can get the slow delays. The sessions read the
# functional SDC with propagated clocks, as the sign-off does. The table fails unless both
# sessions gave a slack for every pin.

proc hub_fail {message} {
    puts "FAIL map_write_timing: $message"
    exit 1
}

proc hub_input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        hub_fail "$name is not set"
    }
    return $::env($name)
}

proc hub_input_file {name} {
    set path [hub_input $name]
    if {![file isfile $path]} {
        hub_fail "$name: $path is missing"
    }
    return $path
}

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set database [hub_input_file HUB_CHECK_ODB]
set spef [hub_input_file HUB_SPEF]

if {[info exists ::env(HUB_CORNER)]} {
    set corner $::env(HUB_CORNER)
    if {$corner ni {SS FF}} {
        hub_fail "HUB_CORNER is '$corner', not SS or FF"
    }
    set column [hub_input HUB_COLUMN]

    # Libraries of the corner: the three threshold voltages that the flow uses, and the macros'
    # typical-only views, which serve every corner
    set library_folder [file join [hub_input FLOW_HOME] platforms asap7 lib NLDM]
    set libraries {}
    foreach vt {LVT RVT SLVT} {
        foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            lappend libraries [file join $library_folder asap7sc7p5t_$name]
        }
    }
    foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
        lappend libraries [file join $library_folder $macro.lib]
    }
    suppress_message STA 1212
    foreach library $libraries {
        if {![file isfile $library]} {
            hub_fail "$corner: library $library is missing"
        }
        read_liberty $library
    }
    if {[catch {read_db $database} message]} {
        hub_fail "$database can't be read: $message"
    }
    if {[catch {read_spef $spef} message]} {
        hub_fail "$spef can't be read: $message"
    }
    set ::clock_tree_built 1
    if {[catch {read_sdc [file join $root constraints func.sdc]} message]} {
        hub_fail "func.sdc: $message"
    }
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }

    # Write data pins of the macros under u_propagate that are register files
    set side [expr {$corner eq "FF" ? "min" : "max"}]
    set rows {}
    foreach pin [get_pins -quiet u_propagate.*/wdata_in*] {
        if {![string match fakeregfile_* [[[$pin instance] cell] name]]} continue
        set slack [get_property $pin slack_$side]
        set start ""
        foreach end [find_timing_paths -to $pin -path_delay $side] {
            set start [get_full_name [get_property $end startpoint]]
        }
        lappend rows [join [list [get_full_name $pin] $slack $start] "\t"]
    }
    if {![llength $rows]} {
        hub_fail "$corner: no write data pin of a map macro in $database"
    }
    set output [open $column w]
    puts $output [join $rows "\n"]
    close $output
    puts "map_write_timing: $corner, [llength $rows] pins"
    exit 0
}

# One session for each corner, side by side
set report [hub_input HUB_REPORT]
file delete $report.FF $report.SS
set sessions {
    for corner in FF SS; do
        HUB_CORNER=$corner HUB_COLUMN="$2.$corner" timeout 3600 openroad -exit -no_splash -threads 2 "$1" \
            < /dev/null > "$2.$corner.log" 2>&1 &
        eval "pid_$corner=$!"
    done
    status=0
    wait $pid_FF || { echo "the FF session failed, see $2.FF.log"; status=1; }
    wait $pid_SS || { echo "the SS session failed, see $2.SS.log"; status=1; }
    exit $status
}
if {[catch {exec sh -c $sessions sh $script $report} message]} {
    hub_fail $message
}

# Table
set slacks [dict create]
foreach corner {FF SS} {
    if {![file isfile $report.$corner]} {
        hub_fail "the $corner session wrote no column"
    }
    set input [open $report.$corner r]
    foreach line [split [read -nonewline $input] "\n"] {
        lassign [split $line "\t"] pin slack start
        if {![string is double -strict $slack]} {
            hub_fail "$corner: $pin has no slack ('$slack')"
        }
        dict set slacks $pin $corner [list $slack $start]
    }
    close $input
}
proc hub_bit_order {a b} {
    regexp {^(.*)/wdata_in\[(\d+)\]$} [string map {\\ {}} $a] -> macro_a bit_a
    regexp {^(.*)/wdata_in\[(\d+)\]$} [string map {\\ {}} $b] -> macro_b bit_b
    if {$macro_a ne $macro_b} {
        return [string compare $macro_a $macro_b]
    }
    return [expr {$bit_a - $bit_b}]
}
set worst [dict create FF {inf {}} SS {inf {}}]
set unconstrained 0
set output [open $report w]
puts $output "Map macro write data pins of $database"
puts $output "Hold slack at FF and setup slack at SS (ps), one session a corner, with $spef"
puts $output [format "%-48s %8s %8s  %s" pin "hold FF" "setup SS" "worst hold from"]
foreach pin [lsort -command hub_bit_order [dict keys $slacks]] {
    foreach corner {FF SS} {
        if {![dict exists $slacks $pin $corner]} {
            hub_fail "$pin has no slack at $corner"
        }
        lassign [dict get $slacks $pin $corner] slack start
        if {$slack < [lindex [dict get $worst $corner] 0]} {
            dict set worst $corner [list $slack $pin $start]
        }
    }
    if {[lindex [dict get $slacks $pin FF] 0] == inf && [lindex [dict get $slacks $pin SS] 0] == inf} {
        incr unconstrained
    }
    puts $output [format "%-48s %8.1f %8.1f  %s" [string map {\\ {}} $pin] [lindex [dict get $slacks $pin FF] 0] \
        [lindex [dict get $slacks $pin SS] 0] [string map {\\ {}} [lindex [dict get $slacks $pin FF] 1]]]
}
puts $output "[dict size $slacks] pins, $unconstrained of them on no timed path"
foreach {corner label} {FF "worst hold at FF" SS "worst setup at SS"} {
    lassign [dict get $worst $corner] slack pin start
    puts $output [format "%s: %.1f ps, %s from %s" $label $slack [string map {\\ {}} $pin] [string map {\\ {}} $start]]
}
close $output
file delete $report.FF $report.SS
puts [exec tail -2 $report]
