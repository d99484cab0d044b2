# Clock tree report of a routed block at SS and FF
# usage: HUB_CHECK_ODB=6_final.odb HUB_SPEF_SS=SS.spef HUB_SPEF_FF=FF.spef HUB_REPORT=clock_tree.txt \
#            openroad -exit -no_splash -threads 2 scripts/clock_tree_report.tcl

proc hub_fail {message} {
    puts "FAIL clock_tree_report: $message"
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

proc hub_display {name} {
    return [string map {\\ {}} $name]
}

# Clock tree in the database
# Walks down from each clock port through buffers, inverters and clock gates. Every cell gets its
# level (cells between it and the port, itself included) and every sink pin the chain of cells
# above it.
proc hub_walk {clock net level chain gate} {
    global cells nets sinks
    dict set nets [$net getName] [dict create clock $clock level $level driver [lindex $chain end]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set key $name/$pin
        if {[regexp {^(BUF|HB|INV|CKINV)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
            if {[dict exists $cells $name]} {
                hub_fail "$name is reached twice from the clock ports"
            }
            set output_pin [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
            set output [[$inst findITerm $output_pin] getNet]
            if {[string match ICG* $master]} {
                set kind gate
            } elseif {$output eq "NULL"} {
                set kind dummy
            } elseif {[string match delaybuf_* $name]} {
                set kind "tree delay"
            } elseif {[string match hub_clock_buffer_* $name]} {
                set kind "flow buffer"
            } elseif {[string match clkbuf_* $name]} {
                set kind tree
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set kind inverter
            } else {
                set kind other
            }
            dict set cells $name [dict create clock $clock level [expr {$level + 1}] master $master kind $kind \
                gate $gate input $pin output $output_pin net [$net getName] \
                load [expr {$output eq "NULL" ? "" : [$output getName]}]]
            if {$output ne "NULL"} {
                hub_walk $clock $output [expr {$level + 1}] [concat $chain [list $name]] \
                    [expr {$kind eq "gate" ? $name : $gate}]
            }
        } elseif {[[$inst getMaster] isBlock]} {
            dict set sinks $key [dict create clock $clock kind macro net [$net getName] chain $chain gate $gate]
        } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master] && $pin eq "CLK"} {
            dict set sinks $key [dict create clock $clock kind register net [$net getName] chain $chain gate $gate]
        } else {
            dict set sinks $key [dict create clock $clock kind other net [$net getName] chain $chain gate $gate]
        }
    }
}

proc hub_clock_tree {} {
    global cells nets sinks
    set cells [dict create]
    set nets [dict create]
    set sinks [dict create]
    set block [ord::get_db_block]
    foreach port {clk_core clk_reg} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            hub_fail "clock port $port is missing or drives no net"
        }
        hub_walk $port [$bterm getNet] 0 {} ""
    }

    # Flow buffers by what they feed
    # Between a macro and the nearest gate above it they form the macro's clock chain. Above a
    # gate they delay its subtree, and the rest delay port registers.
    dict for {key sink} $sinks {
        set chain [dict get $sink chain]
        set gate_below 0
        for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
            set name [lindex $chain $index]
            set kind [dict get $cells $name kind]
            if {$kind eq "gate"} {
                set gate_below 1
            }
            if {$kind ni {"flow buffer" "SRAM chain" "gate delay" "port delay"}} continue
            if {[dict get $sink kind] eq "macro" && !$gate_below} {
                dict set cells $name kind "SRAM chain"
            } elseif {$kind ne "SRAM chain"} {
                dict set cells $name kind [expr {$gate_below ? "gate delay" : "port delay"}]
            }
        }
    }
}

# SRAM clock pins: the read clock of each macro and the write clocks of the map macros
proc hub_sram_pins {} {
    set pins {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} continue
        switch -- $master {
            fakeram_256x128 { set names {read clk} }
            fakeregfile_128x64 { set names {read rclk write wclk} }
            fakeregfile_64x64 { set names {read rclk write wclk} }
            default { hub_fail "macro [$inst getName] is a $master, which has no known clock pins" }
        }
        foreach {role pin} $names {
            lappend pins [list [$inst getName] $master $role $pin]
        }
    }
    set reads [llength [lsearch -all -index 2 $pins read]]
    set writes [llength [lsearch -all -index 1 [lsearch -all -inline -index 2 $pins write] fakeregfile_128x64]]
    if {$reads != 7 || $writes != 2} {
        hub_fail "found $reads SRAM read clocks and $writes map write clocks, not 7 and 2"
    }
    return $pins
}

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set sdc_file [file join $root constraints func.sdc]
set database [hub_input_file HUB_CHECK_ODB]

# One corner
# A session holds the Liberty of one corner, so the report starts a session for each corner with
# HUB_CLOCK_CORNER and HUB_CLOCK_DATA set. TT can be measured the same way by hand (HUB_SPEF_TT).
if {[info exists ::env(HUB_CLOCK_CORNER)]} {
    set corner $::env(HUB_CLOCK_CORNER)
    if {$corner ni {SS TT FF}} {
        hub_fail "HUB_CLOCK_CORNER is '$corner', not SS, TT or FF"
    }
    set spef [hub_input_file HUB_SPEF_$corner]
    set data_file [hub_input HUB_CLOCK_DATA]
    if {![file isfile $sdc_file]} {
        hub_fail "$sdc_file is missing"
    }

    # Libraries of the corner
    # The three threshold voltages that the flow uses, and the macros' typical-only views, which
    # serve every corner.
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
    hub_clock_tree

    # Every clock net must carry parasitics from the SPEF. Dummy loads drive nothing, so they
    # are the usual unannotated drivers.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated [lmap line [split [sta::redirect_string_end] \n] {string trim $line}]
    set drivers [list clk_core clk_core clk_reg clk_reg]
    dict for {name cell} $cells {
        if {[dict get $cell load] ne ""} {
            lappend drivers $name/[dict get $cell output] [dict get $cell load]
        }
    }
    foreach {key net} $drivers {
        if {[sta::get_full_name [sta::find_pin $key]] in $unannotated} {
            hub_fail "$corner: clock net [hub_display $net] has no parasitics in $spef"
        }
    }

    # Constraints
    # func.sdc sources the sign-off helper, which propagates the clocks once the tree is marked
    # as built. They are set propagated here as well, as the sign-off does.
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc_file} message]} {
        hub_fail "$sdc_file: $message"
    }
    set propagated_by_sdc {}
    foreach clock [all_clocks] {
        lappend propagated_by_sdc [get_name $clock] [$clock is_propagated]
        set_propagated_clock $clock
    }
    foreach clock {clk_core clk_reg} {
        set found [sta::find_clock $clock]
        if {$found eq "NULL" || ![$found is_propagated]} {
            hub_fail "$corner: clock $clock is missing or not propagated"
        }
    }

    # Arrival of the clock's rise at a pin, midway between early and late, as the flow and the
    # port budgets measure it
    proc hub_arrival {key clock} {
        set pin [sta::find_pin $key]
        if {$pin eq "NULL"} {
            hub_fail "no pin [hub_display $key] in the timing graph"
        }
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrivals $clock]} {
            hub_fail "no arrival of $clock at [hub_display $key]"
        }
        return [sta::time_sta_ui [lindex [dict values [dict get $arrivals $clock]] 0]]
    }

    # Registers, as the helper takes them for the clock's mean
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set arrivals [dict create]
    set timed [dict create]
    dict for {clock pins} $latencies {
        dict for {pin corners} $pins {
            set iterm [sta::sta_to_db_pin $pin]
            set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            dict set timed $key $clock
            dict set arrivals $key [sta::time_sta_ui [lindex [dict values $corners] 0]]
        }
    }
    set clocks [dict create]
    set by_clock [dict create]
    set leaves [dict create]
    dict for {key sink} $sinks {
        if {[dict get $sink kind] ne "register"} continue
        set clock [dict get $sink clock]
        if {![dict exists $timed $key] || [dict get $timed $key] ne $clock} {
            hub_fail "$corner: register clock pin [hub_display $key] has no arrival of $clock"
        }
        set slew [get_property [sta::find_pin $key] slew_max]
        dict lappend by_clock $clock [list [dict get $arrivals $key] $key $slew]
        set net [dict get $sink net]
        if {![dict exists $leaves $net] || $slew > [dict get $leaves $net]} {
            dict set leaves $net $slew
        }
    }
    set found [llength [concat {*}[dict values $by_clock]]]
    if {[dict size $timed] != $found} {
        hub_fail "$corner: [dict size $timed] registers are timed, $found are found below the clock ports"
    }
    dict for {clock entries} $by_clock {
        set entries [lsort -real -index 0 $entries]
        set slew_entry [lindex [lsort -real -index 2 $entries] end]
        set values [lmap entry $entries {lindex $entry 0}]
        dict set clocks $clock [dict create count [llength $entries] min [lindex $entries 0 0] \
            earliest [lindex $entries 0 1] max [lindex $entries end 0] latest [lindex $entries end 1] \
            mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            slew [lindex $slew_entry 2] slew_pin [lindex $slew_entry 1]]
    }

    # Tree cells and SRAM clock pins
    set slews [dict create]
    foreach clock {clk_core clk_reg} {
        dict set arrivals $clock [hub_arrival $clock $clock]
    }
    dict for {name cell} $cells {
        if {[dict get $cell kind] eq "dummy"} continue
        set clock [dict get $cell clock]
        dict set arrivals $name/[dict get $cell input] [hub_arrival $name/[dict get $cell input] $clock]
        dict set arrivals $name/[dict get $cell output] [hub_arrival $name/[dict get $cell output] $clock]
        foreach pin [list [dict get $cell input] [dict get $cell output]] {
            dict set slews $name/$pin [get_property [sta::find_pin $name/$pin] slew_max]
        }
    }
    foreach entry [hub_sram_pins] {
        lassign $entry inst master role pin
        set key $inst/$pin
        if {![dict exists $sinks $key] || [dict get $sinks $key clock] ne "clk_core"} {
            hub_fail "$corner: SRAM clock pin [hub_display $key] is not on the clk_core tree"
        }
        dict set arrivals $key [hub_arrival $key clk_core]
        dict set slews $key [get_property [sta::find_pin $key] slew_max]
    }

    set output [open $data_file w]
    puts $output [list corner $corner libraries $libraries spef $spef propagated_by_sdc $propagated_by_sdc \
        clocks $clocks arrivals $arrivals slews $slews leaves $leaves]
    close $output
    puts "clock_tree_report: $corner measured, [dict get $clocks clk_core count] clk_core and\
        [dict get $clocks clk_reg count] clk_reg registers"
    exit 0
}

# Both corners, each in a session of its own
set report [hub_input HUB_REPORT]
hub_input_file HUB_SPEF_SS
hub_input_file HUB_SPEF_FF
if {![file isfile $sdc_file]} {
    hub_fail "$sdc_file is missing"
}
file mkdir [file dirname $report]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set started [clock seconds]
set measured [dict create]
foreach corner {SS FF} {
    set data_file [file rootname $report]_$corner.dict
    file delete $data_file
    set ::env(HUB_CLOCK_CORNER) $corner
    set ::env(HUB_CLOCK_DATA) $data_file
    if {[catch {exec timeout 1800 $openroad -exit -no_splash -no_init -threads 2 $script >@ stdout 2>@ stderr} message]} {
        hub_fail "the $corner session failed: $message"
    }
    if {![file isfile $data_file]} {
        hub_fail "the $corner session wrote no $data_file"
    }
    set input [open $data_file]
    set data [read $input]
    close $input
    if {[catch {dict size $data}] || ![dict exists $data clocks clk_core mean]} {
        hub_fail "$data_file does not parse"
    }
    dict set measured $corner $data
}
unset ::env(HUB_CLOCK_CORNER)

# Structure
if {[catch {read_db $database} message]} {
    hub_fail "$database can't be read: $message"
}
set block [ord::get_db_block]
hub_clock_tree

# Routed length of a net in um, or its half perimeter when it has no wire
proc hub_wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    set length 0
    while {[$paths getNextPath $path]} {
        set previous [odb::dbWirePath_point_get $path]
        while {[$paths getNextShape $path_shape]} {
            set point [odb::dbWirePathShape_point_get $path_shape]
            if {![[odb::dbWirePathShape_shape_get $path_shape] isVia]} {
                set length [expr {$length + abs([$point getX] - [$previous getX]) + abs([$point getY] - [$previous getY])}]
            }
            set previous $point
        }
    }
    return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc hub_half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Report
proc hub_count {name args} {
    upvar 1 $name counts
    if {[dict exists $counts {*}$args]} {
        dict set counts {*}$args [expr {[dict get $counts {*}$args] + 1}]
    } else {
        dict set counts {*}$args 1
    }
}

proc hub_at {corner key} {
    global measured
    return [dict get $measured $corner arrivals $key]
}

proc hub_short {master} {
    return [regsub {_ASAP7_75t_.*} $master {}]
}

# Stages from the port to a pin at a corner: each cell's arrival at its input, and its delay with
# the wire after it up to the next stage
proc hub_stages {clock chain key corner} {
    global cells measured
    set inputs [lmap name $chain {hub_at $corner $name/[dict get $cells $name input]}]
    lappend inputs [hub_at $corner $key]
    set port [hub_at $corner $clock]
    set stages [list [dict create name $clock arrival $port delay [expr {[lindex $inputs 0] - $port}] slew ""]]
    foreach name $chain input [lrange $inputs 0 end-1] next [lrange $inputs 1 end] {
        lappend stages [dict create name $name arrival $input delay [expr {$next - $input}] \
            slew [dict get $measured $corner slews $name/[dict get $cells $name output]]]
    }
    return $stages
}

# Part of the tree that a stage belongs to
proc hub_part {name last} {
    global cells
    if {![dict exists $cells $name]} {
        return port
    }
    if {$last} {
        return leaf
    }
    switch -- [dict get $cells $name kind] {
        gate { return "clock gate" }
        "gate delay" - "port delay" { return "flow delay" }
        "tree delay" { return "tree delay" }
        "SRAM chain" { return "SRAM chain" }
    }
    if {[dict get $cells $name gate] ne ""} {
        return "gated subtree"
    }
    if {[dict get $cells $name level] == 1} {
        return root
    }
    return "upper levels"
}

set part_order {port root "tree delay" "upper levels" "flow delay" "clock gate" "gated subtree" leaf "SRAM chain"}
proc hub_part_sums {stages last_is_leaf} {
    global part_order
    set sums [dict create]
    foreach part $part_order {
        dict set sums $part {0 0.0}
    }
    set index 0
    foreach stage $stages {
        incr index
        set part [hub_part [dict get $stage name] [expr {$last_is_leaf && $index == [llength $stages]}]]
        lassign [dict get $sums $part] count delay
        dict set sums $part [list [incr count] [expr {$delay + [dict get $stage delay]}]]
    }
    return $sums
}

proc hub_part_text {sums} {
    global part_order
    set words {}
    foreach part $part_order {
        lassign [dict get $sums $part] count delay
        if {$count} {
            lappend words [format "%s %d x %.1f" $part $count $delay]
        }
    }
    return [join $words ", "]
}

set lines {}
proc hub_line {args} {
    global lines
    lappend lines [join $args ""]
}

# Registers by net and by group
set registers_on [dict create]
set members [dict create]
set other_sinks 0
dict for {key sink} $sinks {
    switch -- [dict get $sink kind] {
        register {
            hub_count registers_on [dict get $sink net]
            set group [expr {[dict get $sink gate] ne "" ? [dict get $sink gate] : "[dict get $sink clock] ungated"}]
            dict lappend members $group $key
        }
        other { incr other_sinks }
    }
}

# Group heads: the gate, or the last cell that every ungated register of the clock shares
set heads [dict create]
dict for {group keys} $members {
    set chain [dict get $sinks [lindex $keys 0] chain]
    if {[dict exists $cells $group]} {
        set chain [lrange $chain 0 [lsearch -exact $chain $group]]
    } else {
        foreach key $keys {
            set other [dict get $sinks $key chain]
            set length 0
            while {$length < [llength $chain] && [lindex $chain $length] eq [lindex $other $length]} {
                incr length
            }
            set chain [lrange $chain 0 [expr {$length - 1}]]
        }
    }
    if {![llength $chain]} {
        hub_fail "the registers of $group share no tree cell"
    }
    dict set heads $group $chain
}

# Wire of every clock net, by the part of the tree that it belongs to
set lengths [dict create]
set unrouted {}
dict for {name net_entry} $nets {
    set net [$block findNet $name]
    set length [hub_wire_length $net]
    if {$length eq ""} {
        lappend unrouted $name
        set length [hub_half_perimeter $net]
    }
    set driver [dict get $net_entry driver]
    if {$driver eq ""} {
        set part port
    } elseif {[dict get $cells $driver kind] eq "SRAM chain"} {
        set part "SRAM"
    } elseif {[dict exists $registers_on $name]} {
        set part leaf
    } else {
        set part trunk
    }
    dict set lengths $name [list [dict get $net_entry clock] $part $length]
}

set mean_ss [dict get $measured SS clocks clk_core mean]
set mean_ff [dict get $measured FF clocks clk_core mean]
set sram_lead 40.0
set write_offset 25.0
set lead_targets [dict create SS $sram_lead FF [expr {$sram_lead * $mean_ff / $mean_ss}]]

# SRAM leads and write clock offsets
set sram_rows [dict create]
foreach entry [hub_sram_pins] {
    lassign $entry inst master role pin
    set key $inst/$pin
    set feed ""
    foreach name [dict get $sinks $key chain] {
        if {[dict get $cells $name kind] ne "SRAM chain"} {
            set feed $name
        }
    }
    set row [dict create inst $inst master $master role $role feed $feed]
    foreach corner {SS FF} {
        set arrival [hub_at $corner $key]
        if {$role eq "read"} {
            set value [expr {[dict get $measured $corner clocks clk_core mean] - $arrival}]
            set error [expr {$value - [dict get $lead_targets $corner]}]
        } else {
            set value [expr {$arrival - [hub_at $corner $inst/rclk]}]
            set error [expr {$master eq "fakeregfile_128x64" ? $value - $write_offset : ""}]
        }
        dict set row $corner [list $arrival $value $error]
    }
    dict set sram_rows $key $row
}

# Largest slew on each clock's tree
foreach clock {clk_core clk_reg} {
    foreach corner {SS FF} {
        set worst {0.0 ""}
        dict for {key slew} [dict get $measured $corner slews] {
            set name [lindex [split $key /] 0]
            set clock_of [expr {[dict exists $cells $name] ? [dict get $cells $name clock] : "clk_core"}]
            if {$clock_of eq $clock && $slew > [lindex $worst 0]} {
                set worst [list $slew $key]
            }
        }
        dict set measured $corner tree_slew $clock $worst
    }
}

# Summary
set summary {}
foreach clock {clk_core clk_reg} {
    set levels [lmap {name cell} $cells {
        expr {[dict get $cell clock] eq $clock && [dict get $cell kind] ne "dummy" ? [dict get $cell level] : [continue]}
    }]
    set leaf_counts [lmap {name count} $registers_on {expr {[dict get $nets $name clock] eq $clock ? $count : [continue]}}]
    set routed [tcl::mathop::+ {*}[lmap {name entry} $lengths {expr {[lindex $entry 0] eq $clock ? [lindex $entry 2] : [continue]}}]]
    lappend summary [format "%s: %d tree cells in %d levels, %d leaf nets, %.1f registers a leaf, %.0f um of clock wire" \
        $clock [llength $levels] [tcl::mathfunc::max {*}$levels] [llength $leaf_counts] \
        [expr {double([tcl::mathop::+ {*}$leaf_counts]) / [llength $leaf_counts]}] $routed]
    foreach corner {SS FF} {
        set entry [dict get $measured $corner clocks $clock]
        lappend summary [format "%s %s: %d registers from %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, slew up to %.1f ps at\
 a register and %.1f ps in the tree" $clock $corner [dict get $entry count] [dict get $entry min] [dict get $entry max] \
            [dict get $entry mean] [expr {[dict get $entry max] - [dict get $entry min]}] [dict get $entry slew] \
            [lindex [dict get $measured $corner tree_slew $clock] 0]]
    }
}
foreach corner {SS FF} {
    set key [dict get $measured $corner clocks clk_core latest]
    set sums [hub_part_sums [hub_stages clk_core [dict get $sinks $key chain] $key $corner] 1]
    lappend summary "clk_core $corner latest register [hub_display $key], cells x ps by part: [hub_part_text $sums]"
}
foreach corner {SS FF} {
    set leads {}
    set offsets {}
    dict for {key row} $sram_rows {
        lassign [dict get $row $corner] arrival value error
        if {[dict get $row role] eq "read"} {
            lappend leads $value
        } elseif {$error ne ""} {
            lappend offsets [format %.1f $value]
        }
    }
    lappend summary [format "SRAM %s: read clocks %.1f to %.1f ps ahead of the clk_core mean (target %.1f ps),\
 map write clocks %s ps after their read clocks (target %.1f ps)" $corner [tcl::mathfunc::min {*}$leads] \
        [tcl::mathfunc::max {*}$leads] [dict get $lead_targets $corner] [join $offsets " and "] $write_offset]
}

hub_line "Clock tree of [$block getName], generated by scripts/clock_tree_report.tcl"
hub_line "database  $database"
foreach corner {SS FF} {
    hub_line "$corner        [dict get $measured $corner spef], [llength [dict get $measured $corner libraries]] Liberty files"
}
set propagated [lmap {clock flag} [dict get $measured SS propagated_by_sdc] {expr {$flag ? $clock : [continue]}}]
hub_line "SDC       $sdc_file, clocks set propagated after it\
 ([expr {[llength $propagated] ? "[join $propagated {, }] already propagated by its helper" : "none propagated by the SDC"}])"
hub_line ""
hub_line "Each corner is timed in a session of its own. An arrival is the clock's rise at a pin, midway between"
hub_line "the early and the late arrival under the SDC's derates, as the flow and the port budgets take it (ps)."
hub_line ""
hub_line "Summary"
foreach line $summary {
    hub_line "  $line"
}

# Levels and masters
hub_line ""
hub_line "1. Structure"
set kinds {tree "tree delay" gate "gate delay" "port delay" "SRAM chain" dummy inverter other}
foreach clock {clk_core clk_reg} {
    set by_level [dict create]
    set dummies [dict create]
    set by_master [dict create]
    dict for {name cell} $cells {
        if {[dict get $cell clock] ne $clock} continue
        set master [regsub {_ASAP7_75t_} [dict get $cell master] _]
        if {[dict get $cell kind] eq "dummy"} {
            hub_count dummies [dict get $cell level]
        } else {
            hub_count by_level [dict get $cell level] $master
        }
        hub_count by_master $master [dict get $cell kind]
    }
    hub_line ""
    hub_line "$clock: tree cells by level below the port (clock gates counted, dummy loads apart)"
    hub_line [format "  %5s %6s %6s  %s" level cells dummy masters]
    foreach level [lsort -integer -unique [concat [dict keys $by_level] [dict keys $dummies]]] {
        set masters [expr {[dict exists $by_level $level] ? [dict get $by_level $level] : {}}]
        set dummy [expr {[dict exists $dummies $level] ? [dict get $dummies $level] : 0}]
        hub_line [format "  %5d %6d %6d  %s" $level [tcl::mathop::+ 0 {*}[dict values $masters]] $dummy \
            [join [lmap {master count} [lsort -stride 2 -index 0 $masters] {format "%s %d" $master $count}] ", "]]
    }
    hub_line "$clock: tree cells by master and origin"
    hub_line [format "  %-22s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s" master total tree delay gate \
        "gate d" "port d" sram dummy inv other]
    foreach master [lsort [dict keys $by_master]] {
        set counts [dict get $by_master $master]
        set row [lmap kind $kinds {expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}}]
        hub_line [format "  %-22s %6d %6d %6d %6d %6d %6d %6d %6d %6d %6d" $master [tcl::mathop::+ {*}$row] {*}$row]
    }
}
set flow_kinds [dict create]
dict for {name cell} $cells {
    if {[string match hub_clock_buffer_* $name]} {
        hub_count flow_kinds "[dict get $cell kind] [regsub {_ASAP7_75t_} [dict get $cell master] _]"
    }
}
hub_line ""
hub_line "Origin: tree = the tree builder's buffers (clkbuf_*), delay = its latency buffers (delaybuf_*), dummy ="
hub_line "its dummy loads (clkload*), gate d, port d and sram = the flow's buffers (hub_clock_buffer_*) ahead of"
hub_line "clock gates, ahead of port registers and in the SRAM clock chains."
hub_line "The flow added [tcl::mathop::+ {*}[dict values $flow_kinds]] buffers:\
 [join [lmap {kind count} [lsort -stride 2 -index 0 $flow_kinds] {format "%s %d" $kind $count}] ", "]."
if {$other_sinks} {
    hub_line "$other_sinks pins other than register and macro clock pins are loads of clock nets."
}

# Leaves
set buckets {{1 3 1-3} {4 6 4-6} {7 9 7-9} {10 11 10-11} {12 12 12} {13 16 13-16} {17 1000000 17+}}
hub_line ""
hub_line "Leaf nets (nets that drive register clock pins)"
hub_line [format "  %-8s %6s %9s %6s %4s %7s  leaves by registers on the net: %s" clock leaves registers mean max levels \
    [join [lmap bucket $buckets {lindex $bucket 2}] " | "]]
foreach clock {clk_core clk_reg} {
    set counts {}
    set mixed 0
    set drivers [dict create]
    dict for {name count} $registers_on {
        if {[dict get $nets $name clock] ne $clock} continue
        lappend counts $count
        set driver [dict get $nets $name driver]
        hub_count drivers [expr {$driver eq "" ? "port" : [hub_short [dict get $cells $driver master]]}]
        foreach iterm [[$block findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $cells [$inst getName]] && [dict get $cells [$inst getName] kind] ne "dummy"
                && [dict get $cells [$inst getName] net] eq $name} {
                incr mixed
                break
            }
        }
    }
    set depths [lmap {key sink} $sinks {
        expr {[dict get $sink kind] eq "register" && [dict get $sink clock] eq $clock ? [llength [dict get $sink chain]] : [continue]}
    }]
    set histogram [lmap bucket $buckets {
        llength [lmap count $counts {expr {$count >= [lindex $bucket 0] && $count <= [lindex $bucket 1] ? 1 : [continue]}}]
    }]
    hub_line [format "  %-8s %6d %9d %6.1f %4d %7s  %s" $clock [llength $counts] [tcl::mathop::+ {*}$counts] \
        [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}] [tcl::mathfunc::max {*}$counts] \
        "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]" [join $histogram " | "]]
    hub_line "           driven by [join [lmap {master count} [lsort -stride 2 -index 0 $drivers] {format "%s %d" $master $count}] ", "],\
 $mixed of them also drive tree cells"
}
hub_line "  (levels: cells between the port and a register, clock gates counted)"

hub_line "Largest register clock-pin slew by registers on the leaf net, both clocks (ps)"
hub_line [format "  %-9s %6s %8s %8s" registers leaves SS FF]
foreach bucket $buckets {
    set found 0
    set worst [dict create SS 0.0 FF 0.0]
    dict for {name count} $registers_on {
        if {$count < [lindex $bucket 0] || $count > [lindex $bucket 1]} continue
        incr found
        foreach corner {SS FF} {
            dict set worst $corner [expr {max([dict get $worst $corner], [dict get $measured $corner leaves $name])}]
        }
    }
    if {$found} {
        hub_line [format "  %-9s %6d %8.1f %8.1f" [lindex $bucket 2] $found [dict get $worst SS] [dict get $worst FF]]
    }
}

# Wire
hub_line ""
if {[llength $unrouted]} {
    hub_line "Clock wire (um): [llength $unrouted] clock nets have no routed wire in the database, and their half"
    hub_line "perimeter is counted instead, for example [join [lmap name [lrange $unrouted 0 2] {hub_display $name}] {, }]."
} else {
    hub_line "Clock wire (um), routed length from the database's wires, every clock net routed"
}
hub_line [format "  %-8s %6s %9s %9s %9s %9s %9s" clock nets port trunk leaf SRAM total]
foreach clock {clk_core clk_reg} {
    set parts [dict create port 0.0 trunk 0.0 leaf 0.0 SRAM 0.0]
    set count 0
    dict for {name entry} $lengths {
        lassign $entry net_clock part length
        if {$net_clock ne $clock} continue
        incr count
        dict set parts $part [expr {[dict get $parts $part] + $length}]
    }
    hub_line [format "  %-8s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $count {*}[dict values $parts] \
        [tcl::mathop::+ {*}[dict values $parts]]]
}
hub_line "  (trunk: nets above the leaves, SRAM: the nets inside the SRAM clock chains)"
hub_line "Longest clock nets"
set longest [lsort -real -decreasing -index 1 [lmap {name entry} $lengths {list $name [lindex $entry 2] [lindex $entry 1]}]]
foreach entry [lrange $longest 0 5] {
    lassign $entry name length part
    set driver [dict get $nets $name driver]
    set loads [llength [[$block findNet $name] getITerms]]
    hub_line [format "  %8.1f  %-42s %-6s driven by %s, %d loads" $length [hub_display $name] $part \
        [expr {$driver eq "" ? "the port" : [hub_display $driver]}] [expr {$driver eq "" ? $loads : $loads - 1}]]
}

# Insertion
hub_line ""
hub_line "2. Insertion at the register clock pins (ps)"
hub_line [format "  %-8s %-6s %6s %8s %8s %8s %8s %8s" clock corner regs min mean max skew slew]
foreach clock {clk_core clk_reg} {
    foreach corner {SS FF} {
        set entry [dict get $measured $corner clocks $clock]
        hub_line [format "  %-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $corner [dict get $entry count] \
            [dict get $entry min] [dict get $entry mean] [dict get $entry max] \
            [expr {[dict get $entry max] - [dict get $entry min]}] [dict get $entry slew]]
    }
}
foreach clock {clk_core clk_reg} {
    foreach corner {SS FF} {
        set entry [dict get $measured $corner clocks $clock]
        lassign [dict get $measured $corner tree_slew $clock] slew key
        hub_line [format "  %s %s: largest slew in the tree %.1f ps at %s" $clock $corner $slew [hub_display $key]]
        hub_line "  $clock $corner: latest [hub_display [dict get $entry latest]], earliest\
 [hub_display [dict get $entry earliest]], largest slew at [hub_display [dict get $entry slew_pin]]"
    }
}

foreach clock {clk_core clk_reg} {
    set key [dict get $measured SS clocks $clock latest]
    set chain [dict get $sinks $key chain]
    set stages [dict create SS [hub_stages $clock $chain $key SS] FF [hub_stages $clock $chain $key FF]]
    hub_line ""
    hub_line "Latest $clock register at SS, [hub_display $key], from the port"
    hub_line [format "  %3s %-46s %-8s %-13s %6s %7s %7s %7s %7s %7s" "" stage master part fanout "SS at" "delay" "FF at" "delay" "slew SS"]
    set index 0
    foreach stage [dict get $stages SS] stage_ff [dict get $stages FF] {
        set name [dict get $stage name]
        if {$index == 0} {
            set label "port $name"
            set master -
            set fanout [llength [[[$block findBTerm $name] getNet] getITerms]]
            set slew -
        } else {
            set label [hub_display $name]
            set master [hub_short [dict get $cells $name master]]
            set fanout [expr {[llength [[$block findNet [dict get $cells $name load]] getITerms]] - 1}]
            set slew [format %.1f [dict get $stage slew]]
        }
        hub_line [format "  %3d %-46s %-8s %-13s %6d %7.1f %7.1f %7.1f %7.1f %7s" $index $label $master \
            [hub_part $name [expr {$index == [llength $chain]}]] $fanout [dict get $stage arrival] [dict get $stage delay] \
            [dict get $stage_ff arrival] [dict get $stage_ff delay] $slew]
        incr index
    }
    hub_line [format "  %3s %-46s %-8s %-13s %6s %7.1f %7s %7.1f" "" "register clock pin" "" "" "" \
        [hub_at SS $key] "" [hub_at FF $key]]
    hub_line "  (delay: the cell and the wire after it up to the next stage, fanout: loads of its output net)"
    foreach corner {SS FF} {
        hub_line "  by part at $corner (cells x ps): [hub_part_text [hub_part_sums [dict get $stages $corner] 1]]"
    }
}

# Register groups
hub_line ""
hub_line "Register groups: the registers below each clock gate, and the ungated registers of each clock. The"
hub_line "path to the group's head (its gate, or the last cell that every ungated register shares) is split into"
hub_line "the tree (port, root and upper levels), the tree builder's latency buffers and the flow's delay buffers"
hub_line "(count:ps each). Head is the head cell's own delay and below the mean arrival after its output (ps)."
foreach corner {SS FF} {
    hub_line ""
    hub_line "  $corner"
    hub_line [format "  %-50s %5s %7s %7s %6s %7s %9s %9s %6s %6s" group regs mean "-clock" spread tree delay flow head below]
    set rows {}
    dict for {group keys} $members {
        set clock [dict get $sinks [lindex $keys 0] clock]
        set chain [dict get $heads $group]
        set head [lindex $chain end]
        set values [lmap key $keys {hub_at $corner $key}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set head_input [hub_at $corner $head/[dict get $cells $head input]]
        set head_output [hub_at $corner $head/[dict get $cells $head output]]
        set sums [hub_part_sums [hub_stages $clock [lrange $chain 0 end-1] $head/[dict get $cells $head input] $corner] 0]
        set tree 0.0
        foreach part {port root "upper levels" "gated subtree"} {
            set tree [expr {$tree + [lindex [dict get $sums $part] 1]}]
        }
        set label [expr {[dict exists $cells $group] ? [regsub {\.u_cell$} [hub_display $group] {}] : "$group, below [hub_display $head]"}]
        lappend rows [list $mean [format "  %-50s %5d %7.1f %+7.1f %6.1f %7.1f %9s %9s %6.1f %6.1f" $label [llength $keys] \
            $mean [expr {$mean - [dict get $measured $corner clocks $clock mean]}] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $tree \
            [format "%d:%.1f" {*}[dict get $sums "tree delay"]] [format "%d:%.1f" {*}[dict get $sums "flow delay"]] \
            [expr {$head_output - $head_input}] [expr {$mean - $head_output}]]]
    }
    foreach row [lsort -real -index 0 $rows] {
        hub_line [lindex $row 1]
    }
}

# SRAM clocks
hub_line ""
hub_line "3. SRAM clock pins (ps)"
hub_line "Read clocks: lead = the clk_core mean minus the pin's arrival, against [format %.1f $sram_lead] ps at SS and\
 [format %.1f [dict get $lead_targets FF]] ps at FF"
hub_line "([format %.1f $sram_lead] x [format %.1f $mean_ff] / [format %.1f $mean_ss], the registers' means at FF and SS)."
hub_line [format "  %-50s %7s %6s %6s %7s %6s %6s  %s" pin "SS at" lead error "FF at" lead error "chain fed from"]
dict for {key row} $sram_rows {
    if {[dict get $row role] ne "read"} continue
    hub_line [format "  %-50s %7.1f %6.1f %+6.1f %7.1f %6.1f %+6.1f  %s" [hub_display $key] {*}[dict get $row SS] \
        {*}[dict get $row FF] [hub_display [dict get $row feed]]]
}
hub_line "Write clocks: offset = the write clock's arrival minus the read clock's, against [format %.1f $write_offset] ps"
hub_line "for the map macros."
hub_line [format "  %-50s %7s %6s %6s %7s %6s %6s" pin "SS at" offset error "FF at" offset error]
dict for {key row} $sram_rows {
    if {[dict get $row role] ne "write"} continue
    set text [format "  %-50s" [hub_display $key]]
    foreach corner {SS FF} {
        lassign [dict get $row $corner] arrival value error
        append text [format " %7.1f %6.1f %6s" $arrival $value [expr {$error eq "" ? "-" : [format %+.1f $error]}]]
    }
    if {[dict get $row master] ne "fakeregfile_128x64"} {
        append text "  (sums macro, both clocks on one net)"
    }
    hub_line $text
}

set output [open $report w]
puts $output [join $lines \n]
close $output
foreach line $summary {
    puts "clock_tree_report: $line"
}
puts "clock_tree_report: wrote $report in [expr {[clock seconds] - $started}] s"
