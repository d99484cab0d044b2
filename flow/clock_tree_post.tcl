# After the clock tree: port registers and gated subtrees balanced, SRAM clocks on the register
# tree, then timing repair

source $::env(HUB_FLOW_DIR)/lib.tcl
source $::env(HUB_FLOW_DIR)/reports.tcl
source $::env(HUB_FLOW_DIR)/hold_patch.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::hub_added 0

# The tree is balanced on the placement's constraints with propagated clocks. The flow SDC is
# read once the tree is final, since each port budget is then bound to the register nearest the
# mean arrival, and that binding can't be replaced later in the session.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock buffer between a net and some of its loads, placed at (x, y)
proc hub_clock_buffer {master net loads x y} {
    set block [ord::get_db_block]
    set index [incr ::hub_added]
    set buffer [odb::dbInst_create $block $master "hub_clock_buffer_$index"]
    set output [odb::dbNet_create $block "hub_clock_net_$index"]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Arrival at the slow corner at an STA pin, and the mean over every step-th pin of a list
proc hub_arrival {pin} {
    set arrivals [hub_clock_arrivals $pin clk_core]
    return [expr {[dict exists $arrivals slow] ? [dict get $arrivals slow] : ""}]
}

proc hub_mean_arrival {pins {step 1}} {
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set arrival [hub_arrival [lindex $pins $index]]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Nets of the tree below a net, through buffers only
proc hub_tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend nets {*}[hub_tree_nets $output]
        }
    }
    return $nets
}

# Register clock pins below a net, through buffers only
proc hub_tree_registers {net} {
    set pins {}
    foreach tree_net [hub_tree_nets $net] {
        foreach iterm [$tree_net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [sta::find_pin "[$inst getName]/CLK"]
            }
        }
    }
    return $pins
}

# Registers on branch nets
# The tree builder hangs a register that lies near a branch straight onto the branch net, whose
# wire runs the length of its leaf buffers. In route-3 one such register saw 64.8 ps of clock
# slew at TT, over sign-off's 60 ps. Each one moves to the nearest buffer that the branch drives,
# so that it lands on a leaf net like the registers around it.
set branch_moves 0
foreach net [$block getNets] {
    set driver [hub_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]
        || ![string match clkbuf* [[$driver getInst] getName]]} continue
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master] && [[$iterm getMTerm] getName] eq "A"
            && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend buffers $inst
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            lappend registers $iterm
        }
    }
    if {![llength $buffers]} continue
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        foreach buffer $buffers {
            lassign [$buffer getLocation] buffer_x buffer_y
            set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $buffer
            }
        }
        puts [format "Branch nets: %s from %s to %s (%.1f um)" [[$iterm getInst] getName] [$net getName] \
            [[[$nearest findITerm Y] getNet] getName] [expr {$best / double($dbu)}]]
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        incr branch_moves
    }
}
puts "Branch nets: $branch_moves registers moved to leaf nets"
estimate_parasitics -placement

# Leaf buffers
# The tree builder clusters only the larger nets. Below about 200 registers (the 16 lanes and the
# weight stage) it splits the net into leaves of at most 15 registers and drives each with the
# characterization buffer, a BUFx12f, which is three times the size that such a leaf needs. Each
# leaf buffer takes the smallest size whose slew at its registers stays within leaf_slew at SS.
# A smaller size delays its leaf by a few ps, which the balancing below takes up.
set leaf_slew 40.0
set leaf_masters [lmap name {BUFx4f BUFx6f BUFx8 BUFx12f} {[ord::get_db] findMaster ${name}_ASAP7_75t_L}]
set leaf_resized [dict create]
foreach net [$block getNets] {
    set driver [hub_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} continue
    set buffer [$driver getInst]
    if {![string match clkbuf* [$buffer getName]]} continue
    set original [$buffer getMaster]
    if {[lsearch -exact $leaf_masters $original] < 0} continue
    set clock_pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            set clock_pins {}
            break
        }
        lappend clock_pins [sta::find_pin "[[$iterm getInst] getName]/CLK"]
    }
    if {![llength $clock_pins]} continue
    foreach master $leaf_masters {
        if {[$master getWidth] > [$original getWidth]} break
        $buffer swapMaster $master
        set slew [tcl::mathfunc::max {*}[lmap pin $clock_pins {get_property $pin slew_max}]]
        if {$slew <= $leaf_slew} break
    }
    if {$slew > $leaf_slew} {
        $buffer swapMaster $original
    }
    if {[$buffer getMaster] ne $original} {
        dict incr leaf_resized "[$original getName] to [[$buffer getMaster] getName]"
    }
}
dict for {change count} $leaf_resized {
    puts "Leaf buffers: $count from $change"
}
estimate_parasitics -placement

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Stream port registers
# The budgets of the stream ports count from the mean arrival of the whole tree, so their
# registers must land together. Those more than 40 ps ahead of the latest one get a delay buffer
# between their leaf net and their clock pins, one for each leaf net.
set ports [hub_port_registers]
set port_pins {}
foreach group {s m} {
    lappend port_pins {*}[dict values [dict get $ports $group]]
}
sta::worst_slack_cmd max
set arrivals [lmap pin $port_pins {hub_arrival $pin}]
set latest [tcl::mathfunc::max {*}$arrivals]
set early [dict create]
foreach pin $port_pins arrival $arrivals {
    if {$arrival < $latest - 40.0} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend early [[$iterm getNet] getName] $iterm
    }
}
# Each delay buffer stands at the centroid of its registers and takes the smallest size whose slew at
# them stays within leaf_slew at SS. In the development build of release 1.2, 28 registers were
# delayed, and a BUFx2 at the first register of its group left 87 ps of clock slew at the far end.
set delay_masters [lmap name {BUFx2 BUFx3 BUFx4f BUFx6f} {[ord::get_db] findMaster ${name}_ASAP7_75t_L}]
set delay_buffers {}
dict for {net_name iterms} $early {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set buffer [hub_clock_buffer $delay_master [$block findNet $net_name] $iterms \
        [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
    lappend delay_buffers [list $buffer [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/CLK"}]]
}
estimate_parasitics -placement
set delay_sizes [dict create]
foreach entry $delay_buffers {
    lassign $entry buffer clock_pins
    foreach master $delay_masters {
        $buffer swapMaster $master
        set slew [tcl::mathfunc::max {*}[lmap pin $clock_pins {get_property $pin slew_max}]]
        if {$slew <= $leaf_slew} break
    }
    dict incr delay_sizes [[$buffer getMaster] getName]
}
dict for {name count} $delay_sizes {
    puts "Port registers: $count delay buffers are $name"
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set arrivals [lmap pin $port_pins {hub_arrival $pin}]
set target [expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2.0}]
puts [format "Port registers: %d delayed on %d leaf nets, now from %.1f to %.1f ps" \
    [llength [concat {*}[dict values $early]]] [dict size $early] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals]]

# Clock gate sizes
# Every gate comes from synthesis as an ICGx1. The decision unit's gate drives its subtree and,
# once the SRAM clocks are hung below, the sums macro's clock chain too. Its output slew was
# 77.6 ps at SS in route-6, and its registers were the latest of the tree. Each gate takes the
# smallest size whose output slew stays within gate_slew at SS.
set gate_slew 35.0
foreach inst [$block getInsts] {
    set original [$inst getMaster]
    if {![regexp {^ICGx1(_ASAP7_75t_.*)$} [$original getName] -> suffix]} continue
    set output [sta::find_pin "[$inst getName]/GCLK"]
    foreach size {1 2 3 4} {
        $inst swapMaster [[ord::get_db] findMaster ICGx$size$suffix]
        set slew [get_property $output slew_max]
        if {$slew <= $gate_slew} break
    }
    if {$size > 1} {
        puts [format "Clock gates: %s to ICGx%d, output slew %.1f ps at SS" [$inst getName] $size $slew]
    }
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# Gated subtrees
# The tree builder lands most gated subtrees 20 to 40 ps ahead of the ungated registers, which
# hold the stream port registers, so the ports would sit that far after the mean of the tree.
# Delay buffers ahead of each gate bring its registers to the middle of the port registers. Each
# round adds buffers by the delay that the last round measured for one, and every 20th register
# stands for its subtree.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [list $inst [hub_tree_registers [[$inst findITerm GCLK] getNet]]]
    }
}
set step 18.0
for {set round 1} {$round <= 3} {incr round} {
    set added 0
    set moved {}
    foreach entry $gates {
        lassign $entry gate registers
        set lead [expr {$target - [hub_mean_arrival $registers 20]}]
        if {$lead < 0.6 * $step} continue
        set count [expr {max(1, round($lead / $step))}]
        lassign [$gate getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set clock_pin [$gate findITerm CLK]
            hub_clock_buffer $delay_master [$clock_pin getNet] [list $clock_pin] $x $y
        }
        lappend moved [list $registers $lead $count]
        incr added $count
    }
    if {!$added} break
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set gained 0.0
    foreach entry $moved {
        lassign $entry registers lead count
        set gained [expr {$gained + ($lead - ($target - [hub_mean_arrival $registers 20])) / $count}]
    }
    set step [expr {max(5.0, $gained / [llength $moved])}]
    puts [format "Clock gates: round %d, %d delay buffers ahead of %d gates, %.1f ps each, target %.1f ps" \
        $round $added [llength $moved] $step $target]
}

# SRAM clocks
# Each macro clock is fed through two buffers of its own: one beside a buffer of the register tree
# below the net that the RTL gave it (for the sums macro, below its unit's gate), so that the tree
# sees one more input pin, and one beside the macro's clock pins. Every macro input needs 50 ps of
# hold, and clocking the macros sram_lead before the mean of the registers saves hold buffers on
# every input, while their read paths gain the same time. The lead must hold at FF too, where the
# chain's wire counts for more than at SS: route-5's first tree chose its feed points by an
# estimate at SS and clocked a map macro 85 ps after the registers at SS and 94 ps after them at
# FF. The candidates nearest the target by estimate are therefore each connected and measured at
# both corners, and the one with the smaller of the two errors at its worse corner is kept. The
# lead at FF is the one at SS scaled by the ratio of the registers' mean arrivals.
#
# The map macros' write clocks run write_offset after their read clocks, through a delay buffer
# and a buffer of their own that branch off the read clock's chain. The accumulate stage runs in
# one cycle from a map macro's read clock, through the adder and the forward mux, to the same
# macro's write data. It missed setup by 9.4 ps at SS in route-2 with the two clocks together.
# The offset covers that and the 8 ps by which the path moved between builds, and leaves the rest
# of the time to the write inputs' hold.
set sram_lead 40.0
set write_offset 25.0
set trials 6
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
sta::worst_slack_cmd max
set mean_slow [mean_clock_arrival clk_core slow]
set mean_fast [mean_clock_arrival clk_core fast]
set target_slow [expr {$mean_slow - $sram_lead}]
set target_fast [expr {$mean_fast - $sram_lead * $mean_fast / $mean_slow}]

proc hub_chain_delay {distance} {
    return [expr {50.0 + 0.2 * $distance}]
}

# Arrival at both corners, and the worse of the two errors against the targets in SS terms
proc hub_chain_error {pin target_slow target_fast scale} {
    set arrivals [hub_clock_arrivals $pin clk_core]
    set slow [expr {[dict get $arrivals slow] - $target_slow}]
    set fast [expr {([dict get $arrivals fast] - $target_fast) * $scale}]
    return [list [expr {max(abs($slow), abs($fast))}] [dict get $arrivals slow] [dict get $arrivals fast]]
}

# Feed candidates are taken for every chain before any chain is built, so that no chain is fed
# from another macro's chain. Only the tree builder's buffers feed a chain.
set specs {}
set write_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        set property [odb::dbStringProperty_find $inst "hub_clock_$pin_name"]
        if {$property eq "NULL"} continue
        set source [$block findNet [$property getValue]]
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && $pin_name eq "wclk"} {
            dict set write_pins [$inst getName] $iterm
            continue
        }
        lappend pins $iterm
    }
    if {![llength $pins]} {
        error "SRAM clocks: [$inst getName] has no recorded clock pin"
    }
    set box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro [$inst getBBox]
    set margin [expr {round(4.0 * $dbu)}]
    set x [expr {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x ? [$macro xMin] - $margin : [$macro xMax] + $margin}]

    set candidates {}
    foreach net [hub_tree_nets $source] {
        set driver [hub_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm $driver]} continue
        if {![string match clkbuf* [[$driver getInst] getName]] && $net ne $source} continue
        set arrival [hub_arrival [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
        if {$arrival eq ""} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $pin_y)) / double($dbu)}]
        set estimate [expr {$arrival + [hub_chain_delay $distance]}]
        lappend candidates [list [expr {abs($estimate - $target_slow)}] $net $driver_x $driver_y]
    }
    set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$trials - 1}]]
    lappend specs [list $inst $pins $candidates $x $pin_y]
}

set chains {}
foreach spec $specs {
    lassign $spec inst pins candidates x pin_y
    set clock_pin [sta::find_pin "[$inst getName]/[[[lindex $pins 0] getMTerm] getName]"]
    set last [hub_clock_buffer $buffer_master [lindex $candidates 0 1] $pins $x [expr {$pin_y - [$buffer_master getHeight] / 2}]]
    set first [hub_clock_buffer $buffer_master [lindex $candidates 0 1] [list [$last findITerm A]] \
        [lindex $candidates 0 2] [lindex $candidates 0 3]]
    lappend chains [list $inst $first $candidates $clock_pin]
}

foreach chain $chains {
    lassign $chain inst first candidates clock_pin
    set input [$first findITerm A]
    set best ""
    foreach candidate $candidates {
        lassign $candidate estimate net driver_x driver_y
        $input disconnect
        $input connect $net
        $first setLocation $driver_x $driver_y
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set measured [hub_chain_error $clock_pin $target_slow $target_fast [expr {$mean_slow / $mean_fast}]]
        if {$best eq "" || [lindex $measured 0] < [lindex $best 0]} {
            set best [list {*}$measured $candidate]
        }
    }
    lassign $best error slow fast candidate
    lassign $candidate estimate net driver_x driver_y
    $input disconnect
    $input connect $net
    $first setLocation $driver_x $driver_y
    puts [format "SRAM clocks: %-50s from %-36s %.1f ps at SS, %.1f ps at FF (targets %.1f, %.1f ps)" \
        [sta::get_full_name $clock_pin] [$net getName] $slow $fast $target_slow $target_fast]
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# Write clocks of the map macros
# The delay buffer's size is chosen by the offset that each size measures.
set delay_masters [lmap name {BUFx2 BUFx3 BUFx4f HB1xp67 HB2xp67} {
    [ord::get_db] findMaster ${name}_ASAP7_75t_L
}]
set write_report {}
foreach chain $chains {
    lassign $chain inst first candidates clock_pin
    if {![dict exists $write_pins [$inst getName]]} continue
    set write_pin [dict get $write_pins [$inst getName]]
    set box [$write_pin getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set read_last [[[$first findITerm Y] getNet] getITerms]
    foreach iterm $read_last {
        if {[$iterm getInst] ne $first} {
            lassign [[$iterm getInst] getLocation] x y
        }
    }
    set write_last [hub_clock_buffer $buffer_master [[$first findITerm Y] getNet] [list $write_pin] $x \
        [expr {$pin_y - [$buffer_master getHeight] / 2}]]
    set delay [hub_clock_buffer [lindex $delay_masters 0] [[$first findITerm Y] getNet] \
        [list [$write_last findITerm A]] $x $y]
    set best ""
    foreach master $delay_masters {
        $delay swapMaster $master
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set measured [expr {[hub_arrival [sta::find_pin "[$inst getName]/wclk"]] - [hub_arrival $clock_pin]}]
        if {$best eq "" || abs($measured - $write_offset) < abs([lindex $best 1] - $write_offset)} {
            set best [list $master $measured]
        }
    }
    $delay swapMaster [lindex $best 0]
    lappend write_report [list $inst [lindex $best 0] $clock_pin]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $write_report {
    lassign $entry inst master clock_pin
    set read [hub_clock_arrivals $clock_pin clk_core]
    set write [hub_clock_arrivals [sta::find_pin "[$inst getName]/wclk"] clk_core]
    puts [format "Map write clocks: %s, %s delay buffer, write clock %.1f ps after the read clock at SS, %.1f ps at FF (target %.1f ps at SS)" \
        [$inst getName] [$master getName] [expr {[dict get $write slow] - [dict get $read slow]}] \
        [expr {[dict get $write fast] - [dict get $read fast]}] $write_offset]
}
global_connect

# Scan chains in leaf order
source $::env(HUB_FLOW_DIR)/scan_restitch.tcl
hub_restitch_chains

# Constraints against the built tree
set ::clock_tree_built 1
source $::env(HUB_FLOW_DIR)/timing.tcl
estimate_parasitics -placement

# Tree before repair
hub_clock_report $::env(REPORTS_DIR)/4_clock_tree.txt
puts [exec cat $::env(REPORTS_DIR)/4_clock_tree.txt]
hub_timing_summary $::env(REPORTS_DIR)/4_cts_before_repair.txt
puts [exec head -4 $::env(REPORTS_DIR)/4_cts_before_repair.txt]

# Stream input buffers
# Every input port drives one buffer that the flow puts there. The stream inputs' hold budget
# counts from the register nearest the tree's mean at every corner, and the stream input
# registers, clocked from the ungated leaves along the west edge, land after it at FF. In
# route-10 the repair gave 132 stream inputs a delay cell on each side of their input buffer,
# 258 of the 319 hold buffers at register data inputs. An input buffer whose output has less than
# input_goal of hold takes instead the master of the delay cell that brings it nearest that goal,
# so that the repair has that much less to add; the buffer keeps its name and its place, and the
# legalization below moves it if the wider cell overlaps. The goal is the repair's margin and 25
# ps more: in route-12 the input s_axis_tvalid, whose path is its input buffer and one AND2, had
# 13.0 ps at this stage and -2.5 ps at sign-off, since the routed AND2 is faster than the
# placement's estimate and the port budget's reference register lands earlier against the
# stream registers once routed. A swap that would leave the output with 100 ps of setup or less
# is not made: the stream inputs have about 500 ps to spare against their 400 ps budget.
proc hub_input_hold {margin} {
    set goal [expr {$margin + 25.0}]
    set block [ord::get_db_block]
    set masters [lmap name {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {[ord::get_db] findMaster ${name}_ASAP7_75t_R}]
    set swapped [dict create]
    foreach port [get_ports {s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast s_axis_tvalid m_axis_tready}] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        set iterms [[$bterm getNet] getITerms]
        if {[llength $iterms] != 1} continue
        set buffer [[lindex $iterms 0] getInst]
        if {![string match input* [$buffer getName]] || ![regexp {^BUF} [[$buffer getMaster] getName]]} continue
        set output [sta::find_pin "[$buffer getName]/Y"]
        set slack [get_property $output slack_min]
        if {$slack eq "" || $slack >= $goal} continue
        set original [$buffer getMaster]
        set best ""
        foreach master $masters {
            $buffer swapMaster $master
            set after [get_property $output slack_min]
            if {[get_property $output slack_max] <= 100.0} continue
            if {$best eq "" || abs($after - $goal) < abs([lindex $best 1] - $goal)} {
                set best [list $master $after]
            }
        }
        if {$best eq "" || abs([lindex $best 1] - $goal) >= abs($slack - $goal)} {
            $buffer swapMaster $original
            continue
        }
        $buffer swapMaster [lindex $best 0]
        dict incr swapped "[$original getName] to [[lindex $best 0] getName]"
    }
    dict for {change count} $swapped {
        puts "Stream input buffers: $count from $change"
    }
    if {![dict size $swapped]} {
        puts "Stream input buffers: none below [format %.1f $goal] ps of hold"
    }
}

# Repair at both corners, then legalize what it added
# The platform keeps every *xp* cell out, the kit's hold delay cells (HB1xp67 to HB4xp67) too.
# They are freed for this repair alone: at FF an HB4xp67 gives about 35 ps where the BUFx2 that
# the repair takes otherwise gives about 22 ps, in 1.4 times the width.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
hub_input_hold $::env(HOLD_SLACK_MARGIN)
estimate_parasitics -placement
repair_timing_helper
hub_hold_patch $::env(HOLD_SLACK_MARGIN) 4
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
source $::env(HUB_FLOW_DIR)/slices_status.tcl
hub_slices_status PLACED
detailed_placement
hub_slices_status FIRM
global_connect
estimate_parasitics -placement
hub_timing_summary $::env(REPORTS_DIR)/4_cts_summary.txt
puts [exec cat $::env(REPORTS_DIR)/4_cts_summary.txt]
