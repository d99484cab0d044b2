# Hold misses that the repair leaves
# repair_timing puts its hold buffers just ahead of the endpoint, where they delay the endpoint's
# setup paths too. At the map macros' write data a short path from a part register meets the
# adder's long saturation path in the last gate, so the repair stops there with RSZ-0064. Here each
# remaining miss gets a delay cell on its own short path instead, at the input nearest the
# startpoint whose setup slack can take the cell at SS, one cell a path and round.

proc hub_hold_patch {margin rounds} {
    # Endpoints below 0 ps get a cell that takes them to the margin.
    # Delay at FF on a light load and at SS on a slow input, from the kit's Liberty and route-5
    set cells {
        HB1xp67_ASAP7_75t_R 12.0 42.0
        HB2xp67_ASAP7_75t_R 19.0 65.0
        HB3xp67_ASAP7_75t_R 26.0 90.0
        HB4xp67_ASAP7_75t_R 33.0 120.0
    }
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
            -slack_max 0] {
            set pins [lreverse [[$path_end path] pins]]
            set launch [lindex [lsearch -all -glob [lmap pin $pins {get_full_name $pin}] */CLK] end]
            if {$launch eq ""} {
                set launch -1
            }
            lappend paths [list [sta::time_sta_ui [$path_end slack]] [lrange $pins [expr {$launch + 1}] end]]
        }
        if {![llength $paths]} break
        set edits {}
        foreach path $paths {
            lassign $path slack pins
            set need [expr {$margin - $slack}]
            set choice ""
            foreach {name delay slow_delay} $cells {
                set choice [list $name $slow_delay]
                if {$delay >= $need} break
            }
            lassign $choice name slow_delay
            foreach pin $pins {
                if {[get_property $pin direction] ne "input" || [sta::sta_to_db_pin $pin] eq "NULL"} continue
                set setup [get_property $pin slack_max]
                if {$setup eq "INF" || $setup >= $slow_delay + 10.0} {
                    dict set edits [get_full_name $pin] [list $pin $name]
                    break
                }
            }
        }
        if {![dict size $edits]} break
        dict for {pin_name edit} $edits {
            lassign $edit pin name
            set iterm [sta::sta_to_db_pin $pin]
            lassign [[$iterm getInst] getLocation] x y
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            insert_buffer -buffer_cell [lindex [get_lib_cells $name] 0] -load_pins $pin \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name hold_patch -net_name hold_patch_net
            incr added
        }
        estimate_parasitics -placement
        puts [format "Hold patch: round %d, %d delay cells on %d paths" $round [dict size $edits] [llength $paths]]
    }
    set left [llength [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0]]
    puts "Hold patch: $added delay cells, $left endpoints still below 0 ps of hold slack"
    return $left
}
