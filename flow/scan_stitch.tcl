# Scan chains by location, after global placement
# Chains 0 to 15 hold the clk_core flops and chain 16 the clk_reg flops, each shifting on
# its own clock from scan_in[i] to scan_out[i] with scan_en as the shift enable.

source $::env(HUB_FLOW_DIR)/lib.tcl

set block [ord::get_db_block]
set core_chains 16

# Scan flops by clock domain
set domains [hub_scan_domains]
set flops [dict create]
dict for {inst clock} $domains {
    dict lappend flops $clock $inst
}
set first_stages [hub_no_chain_end $domains]

# Chain order
# The core flops are cut into vertical stripes of equal count, west to east, one per
# chain. Each chain runs north through the west half of its stripe and back south through
# the east half, so both of its ends lie near the south edge, where the scan pins are.
proc hub_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hub_stripe_order {insts} {
    set located {}
    foreach inst $insts {
        lassign [hub_location $inst] x y
        lappend located [list $x $y $inst]
    }
    set located [lsort -integer -index 0 $located]
    set half [expr {[llength $located] / 2}]
    set up [lsort -integer -index 1 [lrange $located 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $located $half end]]
    return [lmap entry [concat $up $down] {lindex $entry 2}]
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

set core_flops {}
foreach inst [dict get $flops clk_core] {
    lassign [hub_location $inst] x y
    lappend core_flops [list $x $inst]
}
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] {lindex $entry 1}]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [hub_chain_end [hub_stripe_order [lrange $core_flops $first $last]] $first_stages]
}
lappend chains [hub_chain_end [hub_stripe_order [dict get $flops clk_reg]] $first_stages]

# Stitching
# Each flop's SI takes the previous flop's QN. SDFHx* has only QN, so the data inverts at
# every stage of a chain.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
lassign [dict get [hub_floor] core] core_x0 core_y0 core_x1 core_y1
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock"
set chain 0
foreach order $chains {
    set previous [hub_port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $order {
        set scan_in [$inst findITerm SI]
        if {[$scan_in getNet] ne "NULL"} {
            $scan_in disconnect
        }
        $scan_in connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
            $output connect $previous
        }
        puts $report "$chain\t$position\t[$inst getName]\t[dict get $domains $inst]"
        incr position
    }

    # The RTL ties each scan output low. The tie is cut off and the port, or the buffer
    # that drives it, is fed from the chain's last flop.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver [expr {$port_net eq "NULL" ? "NULL" : [hub_driver $port_net]}]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        # Without a buffer of its own the port would be driven by the flop itself, so one is
        # added inside the core edge next to the pin, and the legalizer moves it onto a row.
        set tie_net $port_net
        if {$port_net ne "NULL"} {
            $port disconnect
        }
        set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
        set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $buffered
        $port connect $buffered
        set pin_box [$port getBBox]
        set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, $core_x0), $core_x1 - [$port_buffer getWidth])}]
        set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, $core_y0), $core_y1 - [$port_buffer getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    if {$tie_net ne "NULL"} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads && ![llength [$tie_net getBTerms]]} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    incr chain
}
close $report

puts "Scan: [llength $chains] chains stitched"
set chain 0
foreach order $chains {
    puts [format "  chain %2d  %5d flops  %s" $chain [llength $order] [dict get $domains [lindex $order 0]]]
    incr chain
}
