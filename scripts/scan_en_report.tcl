# Timing of scan_en in the shift mode on a routed block, one corner a session
# usage: HUB_CHECK_ODB=6_final.odb HUB_SPEF=SS.spef HUB_CORNER=SS HUB_REPORT=scan_en_SS.txt \
#            openroad -exit -no_splash -threads 2 scripts/scan_en_report.tcl
# The report gives the enable's insertion from its pin to the scan flops' SE pins (earliest and
# latest, rise and fall), the number of SE pins that it reaches, and its worst setup and hold
# slack against each shift clock under the shift SDC's budgets. It fails, and writes no report,
# when an input is missing, when a scan flop's SE pin is not reached from scan_en, or when a
# figure can't be read.

proc hub_fail {message} {
    puts "FAIL scan_en_report: $message"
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
set sdc_file [file join $root constraints shift.sdc]
set database [hub_input_file HUB_CHECK_ODB]
set spef [hub_input_file HUB_SPEF]
set corner [hub_input HUB_CORNER]
set report_path [hub_input HUB_REPORT]
if {$corner ni {SS TT FF}} {
    hub_fail "HUB_CORNER is '$corner', not SS, TT or FF"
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
sta::worst_slack_cmd max

# The enable's pin and the scan flops' SE pins
set port [get_ports -quiet scan_en]
if {$port eq ""} {
    hub_fail "the block has no scan_en port"
}
set enable_pins [get_pins -quiet -hierarchical */SE -filter "direction == input"]
set scan_pins {}
foreach pin $enable_pins {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend scan_pins $pin
    }
}
if {![llength $scan_pins]} {
    hub_fail "no scan flop SE pin found"
}

# Insertion: the arrival at each SE pin less the arrival at the pin that the port drives, for
# each edge. OpenSTA gives no arrival property on a port, so the port's own wire to that pin is
# left out of the figures.
set port_net [get_nets -quiet scan_en]
if {$port_net eq ""} {
    hub_fail "the block has no net scan_en on its port"
}
set first [get_pins -quiet -of_objects $port_net -filter "direction == input"]
if {[llength $first] != 1} {
    hub_fail "scan_en drives [llength $first] pins, not one input buffer"
}
proc hub_time {object property} {
    if {[catch {get_property $object $property} value] || $value eq "" || ![string is double -strict $value]} {
        hub_fail "can't read $property of [get_full_name $object]"
    }
    return $value
}
set lines {}
foreach {side edge} {min rise min fall max rise max fall} {
    set start [hub_time $first arrival_${side}_$edge]
    set least ""
    set most ""
    foreach pin $scan_pins {
        set value [expr {[hub_time $pin arrival_${side}_$edge] - $start}]
        if {$value < 0} {
            hub_fail "[get_full_name $pin]: $edge arrives before scan_en does"
        }
        if {$least eq "" || $value < $least} {
            set least $value
            set least_pin [get_full_name $pin]
        }
        if {$most eq "" || $value > $most} {
            set most $value
            set most_pin [get_full_name $pin]
        }
    }
    lappend lines [format "insertion %s %s: %.1f to %.1f ps (earliest %s, latest %s)" $side $edge $least $most \
        $least_pin $most_pin]
}

# Every SE pin must be driven from scan_en through buffers and inverters alone.
proc hub_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set missing 0
set block [ord::get_db_block]
foreach pin $scan_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[hub_source [$iterm getNet]] ne "scan_en"} {
        incr missing
    }
}
if {$missing} {
    hub_fail "$missing of [llength $scan_pins] scan flop SE pins are not driven from scan_en through buffers"
}

# Worst slack through the enable against each clock
foreach clock {clk_core clk_reg} {
    foreach {delay check} {max setup min hold} {
        set paths [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            hub_fail "no $check path from scan_en to $clock"
        }
        set path [lindex $paths 0]
        lappend lines [format "%s %s: worst slack %.1f ps at %s" $clock $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}

if {[catch {open $report_path w} report]} {
    hub_fail "can't write $report_path: $report"
}
puts $report "# Generated by scripts/scan_en_report.tcl from [file normalize $database] and [file normalize $spef]"
puts $report "scan_en in the shift mode at $corner: [llength $scan_pins] scan flop SE pins, every one reached from scan_en"
foreach line $lines {
    puts $report $line
}
close $report
puts [exec cat $report_path]
