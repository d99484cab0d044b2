# Scan chains in clock tree order, after the clock tree

# Centre of an instance, an instance pin or a port
proc hub_location {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hub_distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc hub_chain_end {chain first_stages} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [lindex $chain $index]]} break
    }
    if {$index < 0} {
        error "scan: a chain holds no flop that may end it"
    }
    set last [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $last]]
}

# Chain as stitched in the netlist, traced back from its scan_out port
# Returns the flops from scan_in to scan_out, the net on the first SI and the port's buffer.
proc hub_scan_trace {chain} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [expr {$port_net eq "NULL" ? "NULL" : [hub_driver $port_net]}]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]
        || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        error "scan: scan_out\[$chain\] is not driven by a buffer"
    }
    set buffer [$driver getInst]
    set net [[$buffer findITerm A] getNet]
    set order {}
    set seen [dict create]
    while {1} {
        set source [expr {$net eq "NULL" ? "NULL" : [hub_data_source $net]}]
        if {$source eq "NULL"} {
            error "scan: chain $chain is open after [llength $order] flops"
        }
        if {[string match *dbBTerm $source]} {
            if {[$source getName] ne "scan_in\[$chain\]"} {
                error "scan: chain $chain starts at [$source getName]"
            }
            break
        }
        set inst [$source getInst]
        if {![string match SDF* [[$inst getMaster] getName]] || [[$source getMTerm] getName] ne "QN"} {
            error "scan: chain $chain passes [$inst getName]/[[$source getMTerm] getName]"
        }
        if {[dict exists $seen $inst]} {
            error "scan: chain $chain loops at [$inst getName]"
        }
        dict set seen $inst 1
        lappend order $inst
        set net [[$inst findITerm SI] getNet]
    }
    return [list [lreverse $order] $net $buffer]
}

# Leaf crossings, scan wire and port wire of chain i, in database units
# The scan wire sums the half-perimeters of the QN to SI connections, and the port wire adds the
# distances from scan_in[i] to the first SI and from the last QN to scan_out[i].
proc hub_chain_figures {chain order} {
    set block [ord::get_db_block]
    set crossings 0
    set wire 0
    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
            incr crossings
        }
        incr wire [hub_distance [hub_location [$previous findITerm QN]] [hub_location [$inst findITerm SI]]]
    }
    set port_wire [expr {
        [hub_distance [hub_location [$block findBTerm "scan_in\[$chain\]"]] [hub_location [[lindex $order 0] findITerm SI]]]
        + [hub_distance [hub_location [[lindex $order end] findITerm QN]] [hub_location [$block findBTerm "scan_out\[$chain\]"]]]}]
    return [list $crossings $wire $port_wire]
}

# Net one stage up the clock tree, through buffers, inverters and clock gates
proc hub_clock_parent {net} {
    set driver [hub_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
        return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return [[$inst findITerm CLK] getNet]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        return [[$inst findITerm A] getNet]
    }
    return NULL
}

# Short path through the flops of one leaf from an entry point: nearest neighbour first, then
# 2-opt with the entry held and the end free
proc hub_leaf_path {insts entry} {
    set points [list $entry]
    set rest [lmap inst $insts {list {*}[hub_location $inst] $inst}]
    set here $entry
    while {[llength $rest]} {
        set best ""
        set index 0
        foreach candidate $rest {
            set distance [hub_distance $here $candidate]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $index
            }
            incr index
        }
        set here [lindex $rest $nearest]
        lappend points $here
        set rest [lreplace $rest $nearest $nearest]
    }

    set last [expr {[llength $points] - 1}]
    set improved 1
    while {$improved} {
        set improved 0
        for {set first 1} {$first < $last} {incr first} {
            for {set second [expr {$first + 1}]} {$second <= $last} {incr second} {
                set before [lindex $points [expr {$first - 1}]]
                set now [hub_distance $before [lindex $points $first]]
                set swapped [hub_distance $before [lindex $points $second]]
                if {$second < $last} {
                    set after [lindex $points [expr {$second + 1}]]
                    set now [expr {$now + [hub_distance [lindex $points $second] $after]}]
                    set swapped [expr {$swapped + [hub_distance [lindex $points $first] $after]}]
                }
                if {$swapped < $now} {
                    set points [concat [lrange $points 0 [expr {$first - 1}]] \
                        [lreverse [lrange $points $first $second]] [lrange $points [expr {$second + 1}] end]]
                    set improved 1
                }
            }
        }
    }
    return [lmap point [lrange $points 1 end] {lindex $point 2}]
}

# Flops below a clock net in tree order
# The flops on the net itself and each subtree below it are the items of the walk, and the walk
# always goes on to the item whose nearest leaf lies closest to where it stands.
proc hub_tree_walk {net tree_name here_name} {
    upvar $tree_name tree $here_name here
    set items {}
    if {[info exists tree(flops,$net)]} {
        lappend items [list flops $net]
    }
    foreach child $tree(children,$net) {
        lappend items [list subtree $child]
    }
    set order {}
    while {[llength $items]} {
        set best ""
        set index 0
        foreach item $items {
            lassign $item kind node
            set points [expr {$kind eq "flops" ? [list $tree(centroid,$node)] : $tree(points,$node)}]
            foreach point $points {
                set distance [hub_distance $here $point]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $index
                }
            }
            incr index
        }
        lassign [lindex $items $nearest] kind node
        set items [lreplace $items $nearest $nearest]
        if {$kind eq "flops"} {
            set path [hub_leaf_path $tree(flops,$node) $here]
            lappend order {*}$path
            set here [hub_location [lindex $path end]]
        } else {
            lappend order {*}[hub_tree_walk $node tree here]
        }
    }
    return $order
}

# Flops of one clock in tree order from a start point, cut into chains whose lengths differ by
# one at most
# The tree is kept by net name, and the leaves are taken in name order, so that every run
# walks it the same way.
proc hub_tree_chains {insts start chains first_stages} {
    foreach inst $insts {
        lappend tree(flops,[[[$inst findITerm CLK] getNet] getName]) $inst
    }
    set block [ord::get_db_block]
    set roots {}
    foreach leaf [lsort [lmap key [array names tree flops,*] {string range $key 6 end}]] {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $tree(flops,$leaf) {
            lassign [hub_location $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $tree(flops,$leaf)]
        set centroid [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        set tree(centroid,$leaf) $centroid
        set net [$block findNet $leaf]
        while {1} {
            set node [$net getName]
            lappend tree(points,$node) $centroid
            if {![info exists tree(children,$node)]} {
                set tree(children,$node) {}
            }
            set net [hub_clock_parent $net]
            if {$net eq "NULL"} {
                lappend roots $node
                break
            }
            set parent [$net getName]
            if {![info exists tree(children,$parent)] || $node ni $tree(children,$parent)} {
                lappend tree(children,$parent) $node
            }
        }
    }
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1} {
        error "scan: the flops of one clock hang on [llength $roots] trees"
    }

    set here $start
    set order [hub_tree_walk [lindex $roots 0] tree here]
    set cut {}
    set count [llength $order]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        lappend cut [hub_chain_end [lrange $order $first $last] $first_stages]
    }
    return $cut
}

# One row of the figures, the wires in database units
proc hub_figure_row {label row dbu} {
    lassign $row flops old_crossings crossings old_wire wire old_port_wire port_wire
    return [format "  %5s %6d %8d %8d %9.1f %9.1f %9.1f %9.1f" $label $flops $old_crossings $crossings \
        [expr {double($old_wire) / $dbu}] [expr {double($wire) / $dbu}] \
        [expr {double($old_port_wire) / $dbu}] [expr {double($port_wire) / $dbu}]]
}

proc hub_restitch_chains {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_chains 16

    # Scan flops by clock
    set domains [hub_scan_domains]
    set first_stages [hub_no_chain_end $domains]
    set flops [dict create]
    set leaves [dict create]
    dict for {inst clock} $domains {
        dict lappend flops $clock $inst
        dict set leaves [[$inst findITerm CLK] getNet] 1
    }

    # Chains as stitched
    set before {}
    set scan_in_nets {}
    set port_buffers {}
    for {set chain 0} {$chain <= $core_chains} {incr chain} {
        lassign [hub_scan_trace $chain] order net buffer
        lappend before $order
        lappend scan_in_nets $net
        lappend port_buffers $buffer
    }
    set stitched [llength [concat {*}$before]]
    if {$stitched != [dict size $domains]} {
        error "scan: $stitched flops on the chains, [dict size $domains] scan flops in the block"
    }
    set old_figures {}
    set chain 0
    foreach order $before {
        lappend old_figures [hub_chain_figures $chain $order]
        incr chain
    }

    # Chain order
    # A hold check between two leaves counts the on-chip variation of their clock paths below
    # the last buffer that they share, so the chains follow the clock tree rather than the
    # floor. Leaves walked in vertical stripes left 330 hold buffers on SI pins after repair,
    # tree order 34. Each clock's flops are taken in tree order from its first scan_in pin, and
    # the order is then cut into chains.
    set start [hub_location [$block findBTerm "scan_in\[0\]"]]
    set chains [hub_tree_chains [dict get $flops clk_core] $start $core_chains $first_stages]
    set start [hub_location [$block findBTerm "scan_in\[$core_chains\]"]]
    lappend chains {*}[hub_tree_chains [dict get $flops clk_reg] $start 1 $first_stages]

    # Stitching
    # Only SI pins and the port buffers' inputs move, and every QN keeps its net.
    set released {}
    set connected {}
    foreach order $chains previous $scan_in_nets buffer $port_buffers {
        foreach inst $order {
            set scan_in [$inst findITerm SI]
            if {[$scan_in getNet] ne $previous} {
                lappend released [[$scan_in getNet] getName]
                lappend connected [$previous getName]
                $scan_in disconnect
                $scan_in connect $previous
            }
            set previous [[$inst findITerm QN] getNet]
        }
        set buffer_input [$buffer findITerm A]
        if {[$buffer_input getNet] ne $previous} {
            lappend released [[$buffer_input getNet] getName]
            lappend connected [$previous getName]
            $buffer_input disconnect
            $buffer_input connect $previous
        }
    }

    # Buffers left without loads
    # Placement repair buffered some long wires of the old chains, such as those to the
    # scan_out buffers. A buffer that now drives nothing is removed with its net, and so is the
    # buffer ahead of it once that one drives nothing either.
    set removed 0
    set candidates [lsort -unique $released]
    while {[llength $candidates]} {
        set candidates [lassign $candidates name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set driver [hub_driver $net]
        if {$loads || $driver eq "NULL" || [string match *dbBTerm $driver]
            || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} continue
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend candidates [$input getName]
        }
    }

    # Scan input buffers
    # A first flop that now hangs on its scan_in net directly gets a buffer beside the pin, as the
    # scan outputs have, since sign-off wants a buffer between every input port and the logic.
    # Route-7's chain 15 met its port without one, where the hold repair of the other chains had
    # put a delay cell.
    set input_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    lassign [dict get [hub_floor] core] core_x0 core_y0 core_x1 core_y1
    set input_buffers 0
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set port_net [$port getNet]
        set direct {}
        foreach iterm [$port_net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend direct $iterm
            }
        }
        if {![llength $direct]} continue
        set buffer [odb::dbInst_create $block $input_buffer "scan_in_buffer_$chain"]
        set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
        foreach iterm $direct {
            $iterm disconnect
            $iterm connect $buffered
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $buffered
        set pin_box [$port getBBox]
        set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, $core_x0), $core_x1 - [$input_buffer getWidth])}]
        set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, $core_y0), $core_y1 - [$input_buffer getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend connected [$buffered getName]
        incr input_buffers
    }

    # Long wires
    # The chain ends now lie where the cuts fall, up to 300 um from the scan pins, and a few
    # steps of the walk jump between subtrees. Every net that took a new load here is repaired
    # for slew and capacitance with the flow's margins, and no other net is touched.
    estimate_parasitics -placement
    set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
    set cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]
    set cells [llength [$block getInsts]]
    foreach name [lsort -unique $connected] {
        rsz::repair_net_cmd [sta::find_net $name] 0 $slew_margin $cap_margin
    }
    set added [expr {[llength [$block getInsts]] - $cells}]

    # Chain list from the new netlist
    set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
    puts $report "chain\tposition\tinstance\tclock"
    set chain 0
    foreach order $chains {
        set traced [lindex [hub_scan_trace $chain] 0]
        if {$traced ne $order} {
            close $report
            error "scan: chain $chain traces differently from its order"
        }
        set position 0
        foreach inst $traced {
            puts $report "$chain\t$position\t[$inst getName]\t[dict get $domains $inst]"
            incr position
        }
        incr chain
    }
    close $report

    # Figures
    puts "Scan chains: [llength $chains] chains on [dict size $leaves] leaf nets in tree order,\
        $removed unloaded buffers removed, $input_buffers scan input buffers and $added buffers on long wires added"
    puts [format "  %5s %6s %17s %19s %19s" chain flops "leaf crossings" "scan wire (um)" "port wire (um)"]
    puts [format "  %5s %6s %8s %8s %9s %9s %9s %9s" "" "" before after before after before after]
    set totals [lrepeat 7 0]
    set chain 0
    foreach old $old_figures order $chains {
        lassign $old old_crossings old_wire old_port_wire
        lassign [hub_chain_figures $chain $order] crossings wire port_wire
        set row [list [llength $order] $old_crossings $crossings $old_wire $wire $old_port_wire $port_wire]
        set totals [lmap total $totals value $row {expr {$total + $value}}]
        puts [hub_figure_row $chain $row $dbu]
        incr chain
    }
    puts [hub_figure_row total $totals $dbu]
}
