# Shared procedures of the hubnerite flow scripts

# Floor outline from the database, in microns: the die, the L-shaped core and the notch
proc hub_floor {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # The inner corner of the L: the east end of the core's top edge and the north end of its
    # east edge.
    set points [[$block getCoreAreaPolygon] getPoints]
    set inner_x [$core xMin]
    set inner_y [$core yMin]
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        if {[$point getY] == [$core yMax]} {
            set inner_x [expr {max($inner_x, [$point getX])}]
        }
        if {[$point getX] == [$core xMax]} {
            set inner_y [expr {max($inner_y, [$point getY])}]
        }
    }
    if {$inner_x >= [$core xMax] || $inner_y >= [$core yMax]} {
        error "the core area is not L-shaped"
    }
    set inner [list $inner_x $inner_y]

    set margin_x [expr {[$core xMin] - [$die xMin]}]
    set margin_y [expr {[$core yMin] - [$die yMin]}]
    set notch_x [expr {[lindex $inner 0] + $margin_x}]
    set notch_y [expr {[lindex $inner 1] + $margin_y}]
    return [dict create \
        dbu $dbu \
        die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
        core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
        inner $inner \
        notch [list $notch_x $notch_y [$die xMax] [$die yMax]]]
}

# True when the rectangle (database units) overlaps the notch of the die
proc hub_in_notch {floor x0 y0 x1 y1} {
    lassign [dict get $floor notch] notch_x0 notch_y0 notch_x1 notch_y1
    return [expr {$x1 > $notch_x0 && $y1 > $notch_y0 && $x0 < $notch_x1 && $y0 < $notch_y1}]
}

# True when the rectangle overlaps the cells' keep-out, the notch and the margin beside it
proc hub_in_keepout {floor x0 y0 x1 y1} {
    lassign [dict get $floor inner] inner_x inner_y
    lassign [dict get $floor notch] notch_x0 notch_y0 notch_x1 notch_y1
    return [expr {$x1 > $inner_x && $y1 > $inner_y && $x0 < $notch_x1 && $y0 < $notch_y1}]
}

# The net of a top-level port, created when the netlist left the port unconnected
proc hub_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Cell mix of the block: counts by kind and by threshold voltage
proc hub_cell_mix {} {
    set mix [dict create cells 0 flops 0 clock_gates 0 buffers 0 inverters 0 logic 0 \
        physical 0 macros 0 LVT 0 RVT 0 SLVT 0 area 0.0]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr mix macros
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            dict incr mix physical
            continue
        }
        dict incr mix cells
        dict set mix area [expr {[dict get $mix area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
            dict incr mix flops
        } elseif {[string match ICG* $name]} {
            dict incr mix clock_gates
        } elseif {[regexp {^(BUF|HB)} $name]} {
            dict incr mix buffers
        } elseif {[regexp {^(INV|CKINV)} $name]} {
            dict incr mix inverters
        } else {
            dict incr mix logic
        }
        switch -regexp -- $name {
            {_SL$} { dict incr mix SLVT }
            {_L$} { dict incr mix LVT }
            {_R$} { dict incr mix RVT }
        }
    }
    return $mix
}

# Area of the L-shaped floor in square microns
proc hub_floor_area {floor} {
    lassign [dict get $floor core] x0 y0 x1 y1
    lassign [dict get $floor inner] inner_x inner_y
    set dbu [dict get $floor dbu]
    return [expr {(double($x1 - $x0) * ($y1 - $y0) - double($x1 - $inner_x) * ($y1 - $inner_y)) / $dbu / $dbu}]
}

# Driver of a net: an output pin of an instance, or a top-level input port
proc hub_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# True when a flop's clock passes a clock gate, through buffers and inverters
proc hub_gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [hub_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Source of a data input through buffers and inverters
proc hub_data_source {net} {
    set driver [hub_driver $net]
    while {$driver ne "NULL" && [string match *dbITerm $driver]} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} break
        set driver [hub_driver [[$inst findITerm A] getNet]]
    }
    return $driver
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc hub_clock_source {net} {
    global hub_clock_cache
    if {[info exists hub_clock_cache($net)]} {
        return $hub_clock_cache($net)
    }
    set source ""
    set driver [hub_driver $net]
    if {$driver eq "NULL"} {
        set source ""
    } elseif {[string match *dbBTerm $driver]} {
        set source [$driver getName]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set source [hub_clock_source [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set source [hub_clock_source [[$inst findITerm A] getNet]]
        }
    }
    set hub_clock_cache($net) $source
    return $source
}

# Clock domain of every scan flop, as a dictionary from instance to clock port
proc hub_scan_domains {} {
    set domains [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set clock [hub_clock_source [[$inst findITerm CLK] getNet]]
        if {$clock ni {clk_core clk_reg}} {
            error "scan: [$inst getName] is clocked from '$clock', not from clk_core or clk_reg"
        }
        dict set domains $inst $clock
    }
    return $domains
}

# Synchronizer first stages
# A flip-flop whose data input comes straight from a flip-flop of the other clock, or from
# a reset port, through buffers and inverters only. A scan chain must not end on one.
proc hub_first_stages {domains} {
    set first_stages [dict create]
    dict for {inst clock} $domains {
        set source [hub_data_source [[$inst findITerm D] getNet]]
        if {$source eq "NULL"} continue
        if {[string match *dbBTerm $source]} {
            if {[string match rst_* [$source getName]]} {
                dict set first_stages $inst 1
            }
        } elseif {[dict exists $domains [$source getInst]] && [dict get $domains [$source getInst]] ne $clock} {
            dict set first_stages $inst 1
        }
    }
    return $first_stages
}

# Flops that must not end a scan chain: synchronizer first stages, and spare flops, since the last
# flop drives the long wire to its scan output and the resizers would then upsize a spare
proc hub_no_chain_end {domains} {
    set excluded [hub_first_stages $domains]
    dict for {inst clock} $domains {
        if {[string match spare_* [$inst getName]]} {
            dict set excluded $inst 1
        }
    }
    return $excluded
}

# Cells whose threshold-voltage flavour no swap may change
# Spares keep the flavour that their islands were sized with. The stages of the two-flop
# synchronizers keep synthesis's LVT: their resolution time within one cycle sets the MTBF, and
# the first stage's near-full cycle of slack would make it the recovery's first candidate.
proc hub_keeps_flavour {name} {
    foreach pattern {spare_* u_regs.u_sync.stage_q* u_ctrl.u_sync.stage_q* u_core_reset.stage_q*
        u_reg_reset.stage_q*} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Base layers of a block: every instance with its master, place, orientation and status, fill and
# taps included, one sorted line each. A metal-only change leaves this list exactly as it was.
proc hub_base_layers {} {
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        lappend lines [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
            [$inst getPlacementStatus]] "\t"]
    }
    return [lsort $lines]
}

# Writes the base-layer list and returns its SHA-256 and line count
proc hub_write_base_layers {path} {
    set lines [hub_base_layers]
    set output [open $path w]
    fconfigure $output -translation lf
    puts -nonewline $output [join $lines "\n"]
    puts $output ""
    close $output
    return [list [lindex [exec sha256sum $path] 0] [llength $lines]]
}
