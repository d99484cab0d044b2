# Spare-cell islands, placed and fixed ahead of global placement
# Each island holds a fixed mix of LVT cells for a later metal-only change: two scan flops of its
# clock domain, small gates, hold delay cells and its own tie cells. The flops sit on their domain's
# ungated clock port net and on scan_en, so that the tree builder and the scan stitch take them like
# any other register. Every other spare is dont_touch, which keeps buffer removal and the resizers
# off it; the flops must stay free of dont_touch, since the tree builder reconnects their clock pins.

source $::env(HUB_FLOW_DIR)/lib.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set floor [hub_floor]
set dbu [dict get $floor dbu]
lassign [dict get $floor core] core_x0 core_y0 core_x1 core_y1

# Island mix
# The kit has no MUX2: an AO22 with one of the island's inverters on its select is the mux.
set spare_mix {
    SDFHx1 2  NAND2x1 1  NOR2x1 2  AOI21x1 1  OAI21x1 1  AOI22x1 1  AO22x1 2  XOR2x1 1  XNOR2x1 1
    INVx1 2  BUFx2 1  HB1xp67 2  HB3xp67 2  TIEHIx1 1  TIELOx1 1
}
set spare_flavour L

# Island centres, in um
# clk_core islands stand on a grid of 8 by 5 cells over the core, each at the centre of its cell,
# so that no point of the floor is more than 19.1 um from a grid point. Grid points in the notch are
# dropped, and those on a macro move to the nearest free sites, which are the channels between the
# window banks. The register unit and the control unit share the east end of the strip under the
# notch, and take six clk_reg islands and three more clk_core islands there. One more stands between
# the sums macro and the notch, where the grid point on the macro left the decide unit's registers
# 24 um from the nearest island.
set grid_columns 8
set grid_rows 5
set islands {}
set pitch_x [expr {double($core_x1 - $core_x0) / $grid_columns / $dbu}]
set pitch_y [expr {double($core_y1 - $core_y0) / $grid_rows / $dbu}]
set index 0
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        set x [expr {double($core_x0) / $dbu + ($column + 0.5) * $pitch_x}]
        set y [expr {double($core_y0) / $dbu + ($row + 0.5) * $pitch_y}]
        set point_x [expr {round($x * $dbu)}]
        set point_y [expr {round($y * $dbu)}]
        if {[hub_in_keepout $floor $point_x $point_y [expr {$point_x + 1}] [expr {$point_y + 1}]]} continue
        lappend islands [list [format c%02d $index] clk_core $x $y]
        incr index
    }
}
foreach {x y} {112 26  134 48  112 80  136 114} {
    lappend islands [list [format c%02d $index] clk_core $x $y]
    incr index
}
set index 0
foreach {x y} {108 8  130 8  108 36  130 36  108 62  130 62} {
    lappend islands [list [format r%02d $index] clk_reg $x $y]
    incr index
}

# Occupied sites
# Rows stop short of the macros and their halos. Taps and the bit-slice registers are fixed by now,
# and the hard blockages cover the margin beside the notch.
# The hook is sourced inside a procedure, so the procedures below share these through ::spare.
set ::spare(core_x0) $core_x0
set ::spare(site_width) [[[lindex [$block getRows] 0] getSite] getWidth]
set ::spare(row_height) [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare(rows) [dict create]
foreach row [$block getRows] {
    dict lappend ::spare(rows) [[$row getBBox] yMin] $row
}
set ::spare(taken) [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend ::spare(taken) [$box yMin] [list [$box xMin] [$box xMax]]
}
set ::spare(blockages) {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend ::spare(blockages) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_free {x0 y x1} {
    if {[dict exists $::spare(taken) $y]} {
        foreach span [dict get $::spare(taken) $y] {
            if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
                return 0
            }
        }
    }
    foreach box $::spare(blockages) {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y < $by1 && $y + $::spare(row_height) > $by0} {
            return 0
        }
    }
    return 1
}

# Nearest free spot of a given width to a point, within 40 um
# Rows are taken nearest first, and each is searched outwards from the point only as far as the
# best spot so far, so that an island grows as a compact blob and, beside a macro, runs along the
# channel.
proc spare_spot {target_x target_y width} {
    set site_width $::spare(site_width)
    set half_row [expr {$::spare(row_height) / 2}]
    set by_distance {}
    foreach y [dict keys $::spare(rows)] {
        lappend by_distance [list [expr {abs($y + $half_row - $target_y)}] $y]
    }
    set best {}
    set best_distance 40000.0
    foreach entry [lsort -real -index 0 $by_distance] {
        lassign $entry dy y
        if {$dy >= $best_distance} break
        foreach row [dict get $::spare(rows) $y] {
            set box [$row getBBox]
            set start [expr {$target_x - $width / 2}]
            set start [expr {max([$box xMin], min($start, [$box xMax] - $width))}]
            set start [expr {[$box xMin] + (($start - [$box xMin]) / $site_width) * $site_width}]
            set reach [expr {sqrt(max(0.0, $best_distance * $best_distance - $dy * $dy))}]
            for {set step 0} {$step * $site_width <= $reach + $width} {incr step} {
                set found 0
                foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
                    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
                    set distance [expr {hypot($x + $width / 2 - $target_x, $dy)}]
                    if {$distance >= $best_distance} continue
                    if {[spare_free $x $y [expr {$x + $width}]]} {
                        set best [list $x $y [$row getOrient]]
                        set best_distance $distance
                        set found 1
                    }
                }
                if {$found} break
            }
        }
    }
    return $best
}

# Islands
set scan_enable [hub_port_net scan_en]
set report [open $::env(RESULTS_DIR)/spares.tsv w]
puts $report "island\tdomain\ttarget_x_um\ttarget_y_um\tinstance\tmaster\tx_um\ty_um"
set placed 0
set area 0.0
set untouchable {}
foreach island $islands {
    lassign $island name domain target_x target_y
    set clock [hub_port_net $domain]
    set low [odb::dbNet_create $block spare_${name}_low]
    set high [odb::dbNet_create $block spare_${name}_high]
    set target_x [expr {round($target_x * $dbu)}]
    set target_y [expr {round($target_y * $dbu)}]
    set number 0
    foreach {kind count} $spare_mix {
        set master [$db findMaster ${kind}_ASAP7_75t_$spare_flavour]
        if {$master eq "NULL"} {
            error "spares: no master ${kind}_ASAP7_75t_$spare_flavour"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master [format "spare_%s_%02d_%s" $name $number [string tolower $kind]]]
            incr number
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                switch -glob -- $kind,$pin {
                    SDF*,CLK { $iterm connect $clock }
                    SDF*,SE { $iterm connect $scan_enable }
                    SDF*,SI { }
                    TIELO*,L { $iterm connect $low }
                    TIEHI*,H { $iterm connect $high }
                    default {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $low
                        }
                    }
                }
            }
            set spot [spare_spot $target_x $target_y [$master getWidth]]
            if {![llength $spot]} {
                error "spares: no free site near island $name for [$inst getName]"
            }
            lassign $spot x y orientation
            $inst setOrient $orientation
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend ::spare(taken) $y [list $x [expr {$x + [$master getWidth]}]]
            if {![string match SDF* $kind]} {
                lappend untouchable $inst
            }
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            puts $report [format "%s\t%s\t%.2f\t%.2f\t%s\t%s\t%.3f\t%.3f" $name $domain \
                [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}] [$inst getName] \
                [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr placed
        }
    }
    lappend untouchable $low $high
}
close $report

# Supplies before dont_touch, since global_connect leaves dont_touch cells alone
global_connect
foreach object $untouchable {
    $object setDoNotTouch 1
}
puts [format "Spares: %d cells (%.1f um2) in %d islands" $placed $area [llength $islands]]
