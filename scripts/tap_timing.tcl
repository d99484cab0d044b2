# Driver, loads and slack of the nets that an ECO taps, one corner a session
# usage: HUB_CHECK_ODB=6_final.odb HUB_SPEF=SS.spef HUB_CORNER=SS HUB_NETS=nets.txt HUB_REPORT=taps_SS.tsv \
#            openroad -exit -no_splash -threads 2 scripts/tap_timing.tcl
# Nets are named as the database names them, one a line. SS gives the worst setup slack through
# the net's driving pin, FF the worst hold slack, both in the func mode.

proc hub_fail {message} {
    puts "FAIL tap_timing: $message"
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
set sdc_file [file join $root constraints func.sdc]
set database [hub_input_file HUB_CHECK_ODB]
set spef [hub_input_file HUB_SPEF]
set corner [hub_input HUB_CORNER]
set nets_file [hub_input_file HUB_NETS]
set report_path [hub_input HUB_REPORT]
if {$corner ni {SS FF}} {
    hub_fail "HUB_CORNER is '$corner', not SS or FF"
}
if {![file isfile $sdc_file]} {
    hub_fail "$sdc_file is missing"
}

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
if {[catch {read_sdc $sdc_file} message]} {
    hub_fail "$sdc_file: $message"
}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set path_delay [expr {$corner eq "SS" ? "max" : "min"}]
sta::worst_slack_cmd $path_delay

# Each net's driver, its input loads and the slack through the driver
set block [ord::get_db_block]
set input [open $nets_file r]
set names [regexp -all -inline {\S+} [read $input]]
close $input
if {![llength $names]} {
    hub_fail "$nets_file names no net"
}
set lines {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        hub_fail "no net $name"
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$driver eq ""} {
        hub_fail "net $name has no driving pin"
    }
    set pin_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        hub_fail "the timer has no pin $pin_name"
    }
    if {[catch {get_property $pin slack_$path_delay} slack] || ![string is double -strict $slack]} {
        hub_fail "can't read the slack of $pin_name"
    }
    # get_property gives the slack in the libraries' time unit, ps for this kit
    set slack_text [expr {abs($slack) > 1e6 ? "unconstrained" : [format %.1f $slack]}]
    set box [[$driver getInst] getBBox]
    set place [format "%.1f %.1f" [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    lappend lines [join [list $name $pin_name [[[$driver getInst] getMaster] getName] $place $loads $slack_text] "\t"]
}
set report [open $report_path w]
puts $report [join [list net driver master "driver at, um" loads "[expr {$corner eq "SS" ? "setup" : "hold"}] slack at $corner, ps"] "\t"]
puts $report [join $lines "\n"]
close $report
puts "tap_timing: [llength $names] nets at $corner in $report_path"
