# Threshold-voltage recovery on the routed block, sourced by eco.tcl ahead of its repair passes

set recover_start [clock milliseconds]

proc recover_note {text} {
    puts [format "vt_recover: %s (%.0f s)" $text [expr {([clock milliseconds] - $::recover_start) / 1000.0}]]
}

proc recover_fail {text} {
    puts "FAIL vt_recover: $text"
    error "vt_recover: $text"
}

# Margins, in ps
# Sign-off puts every clk_core input path 7.8 ps below this session's slack at SS, so the setup
# margin is 10 ps. Register paths agree with sign-off to 0.01 ps.
set recover_setup_margin 10.0
set recover_hold_margin $hold_margin

# Setup reserve for a metal-only change
# A change taps a net with a spare gate's input up to 25 um away: 4.3 fF of wire and 1.0 fF of pin,
# which an x1 driver turns into 34 ps at SS (6.4 ps/fF in the kit's tables). A metal-only change
# can't win that back by size or threshold voltage, so paths that start or end in the control unit
# or in a map's accumulate stage keep the reserve on top of the setup margin.
set recover_reserve 35.0
set recover_reserve_patterns {u_ctrl.* u_propagate.g_map*}

proc recover_reserved {path_end} {
    foreach point [list [get_property $path_end endpoint] [get_property $path_end startpoint]] {
        set name [get_full_name $point]
        foreach pattern $::recover_reserve_patterns {
            if {[string match $pattern $name]} {
                return 1
            }
        }
    }
    return 0
}

# Endpoints under a floor are kept apart for reserved and other paths, since their floors differ
proc recover_key {side path_end} {
    set name [get_full_name [get_property $path_end endpoint]]
    if {$side eq "max" && [recover_reserved $path_end]} {
        append name " reserved"
    }
    return $name
}

proc recover_floor {side path_end margin} {
    if {$side eq "max" && [recover_reserved $path_end]} {
        return [expr {$margin + $::recover_reserve}]
    }
    return $margin
}

# One step towards RVT adds up to 39% of a cell's delay at SS in the kit's tables, and the
# slower edge adds a little at the next stage. A batch counts 40%.
set recover_delay_share 0.4
set recover_rounds 4

# Clock-tree drift accepted at an endpoint already under its margin, in ps
# Swapped flops load the clock tree less, which moves the macros' clocks too. In route-8 the map
# macro's accumulate path, at 9.9 ps before the round, lost 1.57 ps that way with no swap near it,
# and the round was withdrawn whole.
set recover_drift 2.0
set drifted 0
set kept_reserved 0

# Typical corner
# Power is compared at TT, which the flow does not time otherwise. The scene stays defined for
# the rest of the session, where it is looser than SS for setup and than FF for hold.
set typical_libs {}
foreach file $::env(SLOW_LIB_FILES) {
    set typical [string map {_SS_ _TT_} $file]
    if {![file exists $typical]} {
        recover_fail "no typical view beside $file"
    }
    lappend typical_libs $typical
}
suppress_message STA 1555
define_scene typical -liberty $typical_libs
unsuppress_message STA 1555
foreach file $typical_libs {
    read_liberty -corner typical $file
}
read_spef -corner typical $::env(RESULTS_DIR)/5_5_eco.spef
recover_note "typical corner read"

# Workload activity
# It comes from the gate-level simulation of the last sign-off run and is matched by pin name.
# Without the file the power figures use the tool's default activity, and the report says so.
# The swaps never depend on it.
if {[info exists ::env(HUB_ACTIVITY)] && $::env(HUB_ACTIVITY) ne ""} {
    set activity_file $::env(HUB_ACTIVITY)
} else {
    set work_home [file dirname [file dirname [file dirname [file dirname $::env(RESULTS_DIR)]]]]
    set activity_file [file join [file dirname $work_home] signoff hubnerite activity activity.tcl]
}
if {[file exists $activity_file]} {
    namespace eval ::so {}
    if {[catch {source $activity_file} message]} {
        recover_fail "$activity_file can't be sourced: $message"
    }
}

# Annotated pins
# The clock network takes the clock's own activity, and the kit's SRAM views leave their read data
# without any in this session.
set activity_pins [dict create user 0 clock 0 sram 0 other 0]
foreach pin [get_pins -hierarchical *] {
    if {[$pin net] eq "NULL"} continue
    set origin [lindex [get_property $pin activity] 2]
    if {$origin in {user clock}} {
        dict incr activity_pins $origin
        continue
    }
    set kind other
    foreach driver [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] {
        if {![$driver is_top_level_port] && [[[sta::sta_to_db_inst [$driver instance]] getMaster] isBlock]} {
            set kind sram
        }
    }
    dict incr activity_pins $kind
}
set activity_line [format "%d pins from the workload, %d clock pins,\
 %d pins on SRAM read data without activity, %d others" [dict get $activity_pins user] \
    [dict get $activity_pins clock] [dict get $activity_pins sram] [dict get $activity_pins other]]
recover_note $activity_line

# Figures of the block
# design_power gives internal, switching, leakage and total for the whole block, then for the
# sequential, combinational, clock, macro and pad groups.
proc recover_figures {} {
    set figures [hub_cell_mix]
    foreach scene {slow typical} {
        set power [sta::design_power [sta::find_scene $scene]]
        dict set figures leakage_$scene [expr {[lindex $power 2] - [lindex $power 18] - [lindex $power 22]}]
        dict set figures macro_leakage_$scene [lindex $power 18]
        dict set figures internal_$scene [lindex $power 0]
        dict set figures switching_$scene [lindex $power 1]
    }
    foreach {key scene side} {
        setup_slow slow max hold_fast fast min hold_slow slow min hold_typical typical min
    } {
        dict set figures $key [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    }
    dict set figures setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

    # Worst setup slack at SS on the reserved paths, searched up to 50 ps above their floor
    set reach [expr {$::recover_setup_margin + $::recover_reserve + 50.0}]
    set reserved_worst $reach
    foreach end [find_timing_paths -path_delay max -slack_max $reach -group_path_count 1000000 \
        -endpoint_path_count 4 -unique_paths_to_endpoint] {
        if {[recover_reserved $end]} {
            set reserved_worst [expr {min($reserved_worst, [get_property $end slack])}]
        }
    }
    dict set figures reserved_setup $reserved_worst
    dict set figures hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures capacitance [sta::max_capacitance_violation_count]

    # Clock arrival at the registers, SS
    set count 0
    set sum 0.0
    set earliest inf
    set latest -inf
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e30} continue
        incr count
        set sum [expr {$sum + $arrival}]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    dict set figures clock_mean [expr {$count ? $sum / $count : 0.0}]
    dict set figures clock_earliest $earliest
    dict set figures clock_latest $latest
    return $figures
}

# Clock network
# Every cell between a clock port and the register clock pins is left alone, the tree's buffers
# and inverters, the clock gates and any cell that drives a clock pin. A swap there would move
# insertion and skew.
proc recover_clock_cells {} {
    set block [ord::get_db_block]
    set cells [dict create]
    set nets {}
    foreach clock [get_clocks *] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend nets [$bterm getNet]
            }
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [dict exists $cells [$inst getName]]
                || [regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} [$master getName]]} continue
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $cells
}

# Candidates
# Spares and synchronizer stages keep their flavour (hub_keeps_flavour).
set clock_cells [recover_clock_cells]
set candidates {}
set original [dict create]
foreach cell [sta::network_leaf_instances] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
        || [dict exists $clock_cells [$inst getName]] || [hub_keeps_flavour [$inst getName]]} continue
    if {[hub_flavour $master -1] eq ""} continue
    lappend candidates $cell
    dict set original $cell [$master getName]
}

recover_note "[llength $candidates] candidates, [dict size $clock_cells] clock network cells"

# Figures before
set before [recover_figures]
set candidate_power [dict create]
foreach cell $candidates {
    dict set candidate_power $cell [sta::instance_power $cell [sta::find_scene typical]]
}

# Endpoints already under a margin
# Their slack may drop by 0.01 ps at most.
proc recover_under {side margin} {
    set under [dict create]
    set reach [expr {$side eq "max" ? $margin + $::recover_reserve : $margin}]
    foreach end [find_timing_paths -path_delay $side -slack_max $reach -group_path_count 1000000 \
        -endpoint_path_count 4 -unique_paths_to_endpoint] {
        set name [recover_key $side $end]
        set slack [get_property $end slack]
        if {$slack >= [recover_floor $side $end $margin]} continue
        if {![dict exists $under $name] || $slack < [dict get $under $name]} {
            dict set under $name $slack
        }
    }
    return $under
}
set under_setup [recover_under max $recover_setup_margin]
set under_hold [recover_under min $recover_hold_margin]
recover_note "figures before, [dict size $under_setup] setup and [dict size $under_hold] hold endpoints\
 already under the margins"

# Estimated delay increase and headroom of a cell
# The headroom is the worst setup slack through the cell less the estimate. A register's delay
# runs from its clock pin, and its data pins must clear the same estimate.
proc recover_headroom {cell share} {
    set slack inf
    set clock_arrival ""
    set input_arrival -inf
    set output_arrival -inf
    foreach pin [get_pins -of_objects $cell] {
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack]} {
            set slack [expr {min($slack, $pin_slack)}]
        }
        set arrival -inf
        foreach edge {rise fall} {
            set value [get_property $pin arrival_max_$edge]
            if {[string is double -strict $value] && abs($value) < 1e30} {
                set arrival [expr {max($arrival, $value)}]
            }
        }
        if {[get_property $pin is_register_clock]} {
            set clock_arrival [expr {min([get_property $pin arrival_max_rise],
                [get_property $pin arrival_max_fall])}]
        } elseif {[get_property $pin direction] eq "input"} {
            set input_arrival [expr {max($input_arrival, $arrival)}]
        } else {
            set output_arrival [expr {max($output_arrival, $arrival)}]
        }
    }
    if {$clock_arrival ne ""} {
        set input_arrival $clock_arrival
    }
    set delay 0.0
    if {$output_arrival > -1e30 && $input_arrival > -1e30} {
        set delay [expr {max(0.0, $output_arrival - $input_arrival)}]
    }
    set estimate [expr {$share * $delay}]
    return [list $estimate [expr {$slack - $estimate}]]
}

# Paths under a margin
# A path counts when it is under a margin and below its endpoint's slack before the recovery. Up
# to four paths are taken for each endpoint, so that the undo converges in fewer passes. Their
# pins are copied at once, because the next path search frees the paths and a later access
# crashes the tool.
proc recover_violations {under_setup under_hold setup_margin hold_margin} {
    set violations {}
    foreach {side margin under} [list max $setup_margin $under_setup min $hold_margin $under_hold] {
        set reach [expr {$side eq "max" ? $margin + $::recover_reserve : $margin}]
        foreach end [find_timing_paths -path_delay $side -slack_max $reach -group_path_count 1000000 \
            -endpoint_path_count 4 -unique_paths_to_endpoint] {
            set name [recover_key $side $end]
            set floor [recover_floor $side $end $margin]
            if {[dict exists $under $name]} {
                set floor [expr {[dict get $under $name] - 0.01}]
            }
            set missing [expr {$floor - [get_property $end slack]}]
            if {$missing <= 0} continue
            lappend violations [list $side $missing [[$end path] pins] $name]
        }
    }
    return $violations
}

# Instances that can have moved a path
# A setup path moves with the cells along it. A hold path only gains from slower data cells, so it
# moves with the capturing register, the driver of its endpoint and the registers whose clock pins
# load the launching and capturing clock nets. The wide set is every instance on the path's nets
# and on the capturing clock net.
proc recover_path_cells {side pins wide} {
    set endpoint [lindex $pins 0]
    set clock_pins {}
    if {![$endpoint is_top_level_port]} {
        set clock_pins [get_pins -quiet -of_objects [$endpoint instance] -filter is_register_clock]
    }
    if {$wide} {
        set nets {}
        foreach pin [concat $pins $clock_pins] {
            if {[$pin net] ne "NULL"} {
                lappend nets [$pin net]
            }
        }
        set pins [get_pins -quiet -of_objects [lsort -unique $nets]]
    } elseif {$side eq "min"} {
        set nets {}
        foreach pin [concat [list $endpoint] $clock_pins] {
            if {[$pin net] ne "NULL"} {
                lappend nets [$pin net]
            }
        }
        foreach pin $pins {
            if {[get_property $pin is_register_clock] && [$pin net] ne "NULL"} {
                lappend nets [$pin net]
            }
        }
        set pins [concat [list $endpoint] [get_pins -quiet -of_objects [lsort -unique $nets]]]
    }
    set cells {}
    foreach pin $pins {
        if {![$pin is_top_level_port]} {
            lappend cells [$pin instance]
        }
    }
    return [lsort -unique $cells]
}

proc recover_swap {cell master} {
    if {![replace_cell $cell $master]} {
        recover_fail "[get_full_name $cell] can't become $master"
    }
}

# Rounds
# Each round moves every cell with headroom above the margin one step, then undoes swaps on the
# paths that went under a margin until none is left. An undone cell stays where it is. Where no
# swap of the round lies on or beside such a path, or 20 passes do not settle it, the whole round
# is withdrawn and the recovery ends there.
set rounds_start [clock milliseconds]
set frozen [dict create]
set limits_before [expr {[dict get $before slew] + [dict get $before capacitance]}]
set round_lines {}
for {set round 1} {$round <= $recover_rounds} {incr round} {
    # The batch is chosen in full before the first swap, since each query after a swap would
    # time the block again.
    sta::worst_slack_cmd max
    set batch [dict create]
    set targets [dict create]
    set estimates [dict create]
    foreach cell $candidates {
        if {[dict exists $frozen $cell]} continue
        set slower [hub_flavour [[sta::sta_to_db_inst $cell] getMaster] -1]
        if {$slower eq ""} continue
        lassign [recover_headroom $cell $recover_delay_share] estimate headroom
        if {$headroom >= $recover_setup_margin} {
            dict set batch $cell [get_property $cell ref_name]
            dict set targets $cell [$slower getName]
            dict set estimates $cell $estimate
        }
    }
    if {![dict size $batch]} break
    dict for {cell master} $targets {
        recover_swap $cell $master
    }
    set tried [dict size $batch]
    recover_note "round $round, $tried cells one step slower"

    set undone 0
    set withdrawn 0
    for {set pass 1} {$pass <= 20} {incr pass} {
        set violations [recover_violations $under_setup $under_hold $recover_setup_margin $recover_hold_margin]
        set undo [dict create]
        foreach violation $violations {
            lassign $violation side missing pins name
            set swapped_here {}
            foreach wide {0 1} {
                foreach cell [recover_path_cells $side $pins $wide] {
                    if {[dict exists $batch $cell]} {
                        lappend swapped_here $cell
                    }
                }
                if {[llength $swapped_here]} break
            }
            # An endpoint that was under its margin before the round can move through the clock
            # tree's load alone, with no swap on or beside its path. Up to recover_drift of such a
            # move is accepted and becomes its new floor. Anything else withdraws the round.
            if {![llength $swapped_here]} {
                set under_name [expr {$side eq "max" ? "under_setup" : "under_hold"}]
                if {[dict exists [set $under_name] $name] && $missing <= $recover_drift} {
                    dict set $under_name $name [expr {[dict get [set $under_name] $name] - $missing}]
                    incr drifted
                    continue
                }

                # A reserved path that no swap touches only misses its reserve because it was
                # already under it before the round, beyond the four paths an endpoint gives the
                # search. It keeps the slack that it has. In the development build of release 1.2
                # such paths withdrew the whole first round.
                if {[string match "* reserved" $name] && $missing <= $::recover_reserve} {
                    if {[dict exists [set $under_name] $name]} {
                        dict set $under_name $name [expr {[dict get [set $under_name] $name] - $missing}]
                    } else {
                        dict set $under_name $name [expr {$::recover_setup_margin + $::recover_reserve - $missing}]
                    }
                    incr kept_reserved
                    continue
                }
                set withdrawn 1
                continue
            }

            # In the first three passes a setup path undoes its largest estimates until they cover
            # twice the slack it misses. Later, and on hold paths, every swap that can have moved
            # the path is undone, so that the tail ends in a few passes.
            if {$side eq "min" || $wide || $pass > 3} {
                foreach cell $swapped_here {
                    dict set undo $cell 1
                }
                continue
            }
            set covered 0.0
            set pending {}
            foreach cell $swapped_here {
                if {[dict exists $undo $cell]} {
                    set covered [expr {$covered + [dict get $estimates $cell]}]
                } else {
                    lappend pending [list $cell [dict get $estimates $cell]]
                }
            }
            foreach entry [lsort -real -decreasing -index 1 $pending] {
                if {$covered >= 2.0 * $missing} break
                dict set undo [lindex $entry 0] 1
                set covered [expr {$covered + [lindex $entry 1]}]
            }
        }

        # Slew and capacitance limits
        if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > $limits_before} {
            set report_path $::env(REPORTS_DIR)/5_5_vt_recover_limits.txt
            report_check_types -max_slew -max_capacitance -violators > $report_path
            set input [open $report_path r]
            set found 0
            foreach line [split [read $input] "\n"] {
                if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+-} $line -> name]} continue
                set pin [get_pins -quiet $name]
                if {$pin eq "" || [$pin net] eq "NULL"} continue
                foreach driver [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] {
                    if {[dict exists $batch [$driver instance]]} {
                        dict set undo [$driver instance] 1
                        set found 1
                    }
                }
            }
            close $input
            file delete $report_path
            if {!$found} {
                set withdrawn 1
            }
        }

        if {$pass == 20 && [dict size $undo]} {
            set withdrawn 1
        }
        if {$withdrawn} {
            set undo $batch
        }
        if {![dict size $undo]} break
        recover_note "round $round pass $pass, [llength $violations] paths under a margin,\
 [dict size $undo] swaps undone"
        dict for {cell unused} $undo {
            recover_swap $cell [dict get $batch $cell]
            dict unset batch $cell
            dict set frozen $cell 1
            incr undone
        }
        if {$withdrawn} break
    }

    set line [format "round %d: %d cells one step slower, %d of them undone" $round $tried $undone]
    if {$withdrawn} {
        append line ", round withdrawn"
    }
    append line [format ", setup WNS %.1f ps, hold WNS %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    lappend round_lines $line
    recover_note $line
    if {$withdrawn} break
}
set violations [recover_violations $under_setup $under_hold $recover_setup_margin $recover_hold_margin]
foreach violation $violations {
    lassign $violation side missing pins name
    puts [format "vt_recover: %s %s misses its floor by %.2f ps" $side $name $missing]
}
if {[llength $violations]} {
    recover_fail "[llength $violations] paths are left under a margin"
}
set rounds_end [clock milliseconds]

# Swapped cells
set swapped {}
set swapped_kinds [dict create flops 0 logic 0 R_from_L 0 R_from_SL 0 L_from_SL 0]
foreach cell $candidates {
    set now [get_property $cell ref_name]
    set was [dict get $original $cell]
    if {$now eq $was} continue
    lappend swapped $cell
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $now]} {
        dict incr swapped_kinds flops
    } else {
        dict incr swapped_kinds logic
    }
    regexp {_(SL|L|R)$} $was -> from
    regexp {_(SL|L|R)$} $now -> to
    dict incr swapped_kinds ${to}_from_$from
}
set after [recover_figures]
set power_before {0.0 0.0 0.0}
set power_after {0.0 0.0 0.0}
foreach cell $swapped {
    set old [dict get $candidate_power $cell]
    set new [sta::instance_power $cell [sta::find_scene typical]]
    set power_before [lmap sum $power_before value [lrange $old 0 2] {expr {$sum + $value}}]
    set power_after [lmap sum $power_after value [lrange $new 0 2] {expr {$sum + $value}}]
}
set recover_end [clock milliseconds]

# Report
proc recover_row {report label format before after} {
    puts $report [format "%-44s %12s %12s" $label [format $format $before] [format $format $after]]
}
set report [open $::env(REPORTS_DIR)/5_5_vt_recover.txt w]
puts $report "# Generated by flow/vt_recover.tcl in the ECO stage"
puts $report [format "setup margin %.1f ps at SS, hold margin %.1f ps at every corner" \
    $recover_setup_margin $recover_hold_margin]
puts $report [format "setup reserve %.1f ps on paths that start or end at %s, %d paths already under it kept" \
    $recover_reserve [join $recover_reserve_patterns {, }] $kept_reserved]
puts $report [format "delay estimate %.0f%% of a cell's delay at SS" [expr {100 * $recover_delay_share}]]
puts $report "[llength $candidates] candidate cells (off the clock network, with a slower flavour),\
 [dict size $clock_cells] clock network cells left alone"
puts $report "timing and power with 5_5_eco.spef at SS, FF and TT"
if {[file exists $activity_file]} {
    puts $report "workload activity: $activity_file"
    puts $report "  $activity_line"
} else {
    puts $report "workload activity: none ($activity_file is missing), power at the tool's default activity"
}
puts $report ""
puts $report [format "%-44s %12s %12s" "" before after]
foreach {label key} {"cells, LVT" LVT "cells, RVT" RVT "cells, SLVT" SLVT} {
    recover_row $report $label %d [dict get $before $key] [dict get $after $key]
}
foreach {label key} {
    "standard-cell leakage, SS 100 C (uW)" leakage_slow
    "standard-cell leakage, TT 25 C (uW)" leakage_typical
    "macro leakage, typical-only views (uW)" macro_leakage_slow
    "block internal power, TT (uW)" internal_typical
    "block switching power, TT (uW)" switching_typical
} {
    recover_row $report $label %.1f [expr {1e6 * [dict get $before $key]}] [expr {1e6 * [dict get $after $key]}]
}
foreach {label index} {
    "swapped cells' internal power, TT (uW)" 0
    "swapped cells' switching power, TT (uW)" 1
    "swapped cells' leakage, TT (uW)" 2
} {
    recover_row $report $label %.2f [expr {1e6 * [lindex $power_before $index]}] \
        [expr {1e6 * [lindex $power_after $index]}]
}
foreach {label key} {
    "setup WNS, SS (ps)" setup_slow
    "hold WNS, FF (ps)" hold_fast
    "hold WNS, SS (ps)" hold_slow
    "hold WNS, TT (ps)" hold_typical
    "setup WNS on the reserved paths, SS (ps)" reserved_setup
    "setup TNS, all corners (ps)" setup_tns
    "hold TNS, all corners (ps)" hold_tns
    "register clock arrival, SS mean (ps)" clock_mean
    "register clock arrival, SS earliest (ps)" clock_earliest
    "register clock arrival, SS latest (ps)" clock_latest
} {
    recover_row $report $label %.2f [dict get $before $key] [dict get $after $key]
}
foreach {label key} {"slew limits missed" slew "capacitance limits missed" capacitance} {
    recover_row $report $label %d [dict get $before $key] [dict get $after $key]
}
puts $report ""
puts $report [format "swapped: %d cells (%d flops, %d others)" \
    [llength $swapped] [dict get $swapped_kinds flops] [dict get $swapped_kinds logic]]
puts $report [format "  LVT to RVT %d, SLVT to LVT %d, SLVT to RVT %d" [dict get $swapped_kinds R_from_L] \
    [dict get $swapped_kinds L_from_SL] [dict get $swapped_kinds R_from_SL]]
foreach line $round_lines {
    puts $report $line
}
puts $report [format "run time: %.0f s in all, %.0f s before the rounds, %.0f s in them, %.0f s after them" \
    [expr {($recover_end - $recover_start) / 1000.0}] [expr {($rounds_start - $recover_start) / 1000.0}] \
    [expr {($rounds_end - $rounds_start) / 1000.0}] [expr {($recover_end - $rounds_end) / 1000.0}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/5_5_vt_recover.txt]
