# ECO on the routed block
# The setup, hold and slew misses that routing left are repaired by threshold-voltage swaps
# alone. ASAP7's LVT, RVT and SLVT flavours of a cell share their layout but for the implant
# layers, so a swap keeps every wire and needs no new routing. An earlier ECO that buffered,
# resized and routed again sent the detailed router over the whole block with a million markers
# (that session had also extracted parasitics, which drops the router's patches). Ahead of the
# repairs, cells with setup slack to spare move to a slower flavour (vt_recover.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HUB_FLOW_DIR)/lib.tcl
source $::env(HUB_FLOW_DIR)/reports.tcl
source $::env(HUB_FLOW_DIR)/summary.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Parasitics
# They come from eco_extract.tcl, since extraction in this session would drop the router's
# patches from the database that it writes. ASAP7 has one set of extraction rules, and the SPEF
# is read for each corner on its own, since a single read left fast-corner hold a few ps away
# from sign-off's.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_5_eco.spef
}
hub_timing_summary $::env(REPORTS_DIR)/5_5_eco_before.txt
puts [exec head -4 $::env(REPORTS_DIR)/5_5_eco_before.txt]

# Margins, in ps, for the difference between this extraction and sign-off's
set setup_margin 5.0
set hold_margin 5.0
set slvt_share_max 0.30

# Flavours from slowest to fastest
set flavours {R L SL}

# The same cell in the flavour one step faster (+1) or slower (-1), or "" where there is none
proc hub_flavour {master step} {
    global flavours
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavour]} {
        return ""
    }
    set index [expr {[lsearch -exact $flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $flavours]} {
        return ""
    }
    set other [[ord::get_db] findMaster $stem[lindex $flavours $index]]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return ""
    }
    return $other
}

# Standard cells of a path's data part, the launching register included
# Spares and synchronizer stages keep their master and flavour (hub_keeps_flavour). The path's
# pins run from the endpoint back through the launch clock's tree, so the walk stops
# at the launching register's clock pin or at an input port.
proc hub_path_cells {path_end} {
    set cells {}
    foreach pin [lrange [[$path_end path] pins] 1 end] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} break
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]
            && ![hub_keeps_flavour [$inst getName]] && $inst ni $cells} {
            lappend cells $inst
        }
        if {[get_property $pin is_register_clock]} break
    }
    return $cells
}

# The cells of every path, read before any swap
# A swap edits the netlist, after which OpenSTA's path ends from the same search are stale: reading
# the second of two paths after the first one's swaps crashed the session (signal 6 and 11 in
# route-19). The decisions still follow path by path on the timing of the moment.
proc hub_paths_cells {paths} {
    return [lmap path $paths {hub_path_cells $path}]
}

proc hub_slvt_share {} {
    set mix [hub_cell_mix]
    return [expr {double([dict get $mix SLVT]) / [dict get $mix cells]}]
}

proc hub_swap {inst master} {
    replace_cell [$inst getName] [$master getName]
}

# Threshold-voltage recovery, ahead of the repairs (report 5_5_vt_recover.txt)
source $::env(HUB_FLOW_DIR)/vt_recover.tcl

# Setup: cells on failing paths one step faster, pass by pass
set swaps(setup) 0
for {set pass 1} {$pass <= 12} {incr pass} {
    set paths [find_timing_paths -path_delay max -slack_max $setup_margin \
        -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} break
    if {[hub_slvt_share] > $slvt_share_max} {
        puts "ECO: the SLVT share has reached [format %.1f%% [expr {100 * [hub_slvt_share]}]], setup swaps stop"
        break
    }
    set changed 0
    set done [dict create]
    foreach cells [hub_paths_cells $paths] {
        foreach inst $cells {
            if {[dict exists $done [$inst getName]]} continue
            dict set done [$inst getName] 1
            set faster [hub_flavour [$inst getMaster] 1]
            if {$faster ne ""} {
                hub_swap $inst $faster
                incr changed
            }
        }
    }
    incr swaps(setup) $changed
    puts [format "ECO: setup pass %d, %d paths under %.0f ps, %d cells faster, WNS now %.1f ps" $pass \
        [llength $paths] $setup_margin $changed [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {!$changed} break
}

# Hold: cells on failing paths one step slower, where the setup slack through them allows it
set swaps(hold) 0
for {set pass 1} {$pass <= 12} {incr pass} {
    set paths [find_timing_paths -path_delay min -slack_max $hold_margin \
        -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} break
    set changed 0
    foreach cells [hub_paths_cells $paths] {
        foreach inst $cells {
            set slower [hub_flavour [$inst getMaster] -1]
            if {$slower eq ""} continue
            set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
            if {$output eq "" || [get_property $output slack_max] < $setup_margin + 20.0} continue
            hub_swap $inst $slower
            incr changed
        }
    }
    incr swaps(hold) $changed
    puts [format "ECO: hold pass %d, %d paths under %.0f ps, %d cells slower, WNS now %.1f ps" $pass \
        [llength $paths] $hold_margin $changed [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {!$changed} break
}

# Slew: the driver of each net that misses its limit one step faster
set swaps(slew) 0
set report_path $::env(REPORTS_DIR)/5_5_eco_slew.txt
report_check_types -max_slew -violators > $report_path
set violators {}
set input [open $report_path r]
foreach line [split [read $input] "\n"] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+-} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        lappend violators $pin
    }
}
close $input
foreach pin $violators {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst eq "NULL" || [hub_keeps_flavour [$inst getName]]} continue
        set faster [hub_flavour [$inst getMaster] 1]
        if {$faster ne ""} {
            hub_swap $inst $faster
            incr swaps(slew)
        }
    }
}
puts "ECO: [llength $violators] pins over their slew limit, $swaps(slew) drivers faster"
puts "ECO: $swaps(setup) setup, $swaps(hold) hold and $swaps(slew) slew swaps"
puts "ECO: [llength $swapped] cells one step slower in the threshold-voltage recovery"

hub_timing_summary $::env(REPORTS_DIR)/5_5_eco_after.txt
puts [exec head -6 $::env(REPORTS_DIR)/5_5_eco_after.txt]
write_db $::env(RESULTS_DIR)/5_route.odb
