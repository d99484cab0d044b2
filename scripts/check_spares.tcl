# Spare islands of a hubnerite database against the table that the placement wrote
# HUB_CHECK_ODB names the database, HUB_SPARES the table (spares.tsv) and HUB_SPARE_REPORT the
# report. A cell that is missing, moved, resized or marked wrongly fails, as does a register of
# either clock domain more than HUB_SPARE_DISTANCE (25 um) from the centre of a full island of its
# own domain. With HUB_SPARE_USED=1 (after a metal-only change) islands may be partly used, and the
# distances are reported without failing.

source $::env(HUB_FLOW_DIR)/lib.tcl

foreach name {HUB_CHECK_ODB HUB_SPARES HUB_SPARE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL input: $name is not set"
        exit 1
    }
}
foreach name {HUB_CHECK_ODB HUB_SPARES} {
    if {![file exists $::env($name)]} {
        puts "FAIL input: $::env($name) is missing"
        exit 1
    }
}
set limit [expr {[info exists ::env(HUB_SPARE_DISTANCE)] ? $::env(HUB_SPARE_DISTANCE) : 25.0}]
set used_allowed [expr {[info exists ::env(HUB_SPARE_USED)] && $::env(HUB_SPARE_USED) eq "1"}]

read_db $::env(HUB_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set problems {}

# Table
set input [open $::env(HUB_SPARES) r]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input
set header [split [lindex $lines 0] "\t"]
foreach column {island domain instance master x_um y_um} {
    set position($column) [lsearch -exact $header $column]
    if {$position($column) < 0} {
        puts "FAIL input: $::env(HUB_SPARES) has no column $column"
        exit 1
    }
}
if {[llength $lines] < 2} {
    puts "FAIL input: $::env(HUB_SPARES) lists no spare cell"
    exit 1
}

# True when a net reaches only scan inputs and scan outputs, through the hold buffers that the
# repair puts on a chain
proc hub_scan_only {net} {
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set pin [[$load getMTerm] getName]
        if {$pin eq "SI"} continue
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL" && [hub_scan_only [$output getNet]]} continue
        }
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            return 0
        }
    }
    return 1
}

# Cells of each island
# A cell is unused while every input but a flop's clock, scan enable and scan input sits on its
# island's tie nets, and no output drives anything but a scan input.
set line_number 1
foreach line [lrange $lines 1 end] {
    incr line_number
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $header]} {
        puts "FAIL input: line $line_number of $::env(HUB_SPARES) does not parse: $line"
        exit 1
    }
    foreach column {island domain instance master x_um y_um} {
        set $column [lindex $fields $position($column)]
    }
    set island_domain($island) $domain
    lappend island_cells($island) $instance
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        lappend problems "spare $instance is missing"
        set island_broken($island) 1
        continue
    }
    set master_name [[$inst getMaster] getName]
    if {$master_name ne $master} {
        lappend problems "spare $instance is $master_name, placed as $master"
        set island_broken($island) 1
    }
    lassign [$inst getLocation] location_x location_y
    if {abs($location_x / double($dbu) - $x_um) > 0.0005 || abs($location_y / double($dbu) - $y_um) > 0.0005} {
        lappend problems [format "spare %s is at %.3f %.3f um, placed at %s %s" $instance \
            [expr {$location_x / double($dbu)}] [expr {$location_y / double($dbu)}] $x_um $y_um]
        set island_broken($island) 1
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend problems "spare $instance is [$inst getPlacementStatus], not fixed"
    }
    foreach supply {VDD VSS} {
        set pin [$inst findITerm $supply]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne $supply} {
            lappend problems "spare $instance has its $supply pin off the $supply net"
        }
    }
    set flop [string match SDF* $master_name]
    if {$flop && [$inst isDoNotTouch]} {
        lappend problems "spare flop $instance is dont_touch, which stops the tree builder"
    }
    if {!$flop && ![$inst isDoNotTouch] && !$used_allowed} {
        lappend problems "spare $instance is not dont_touch"
    }
    set box [$inst getBBox]
    lappend island_centres($island) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]

    set used 0
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$flop && $pin in {CLK SE SI}} continue
            if {$net eq "NULL" || ![string match "spare_${island}_*" [$net getName]]} {
                set used 1
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![string match TIE* $master_name]
            && ![hub_scan_only $net]} {
            set used 1
        }
    }
    if {$flop} {
        set clock_net [[$inst findITerm CLK] getNet]
        set source [expr {$clock_net eq "NULL" ? "" : [hub_clock_source $clock_net]}]
        if {$source ne $domain} {
            lappend problems "spare flop $instance is clocked from '$source', not from $domain"
            set island_broken($island) 1
        } elseif {[hub_gated $inst]} {
            lappend problems "spare flop $instance is behind a clock gate"
            set island_broken($island) 1
        }
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
            lappend problems "spare flop $instance is on no scan chain"
        }
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || [hub_data_source $enable] eq "NULL"
            || ![string match *dbBTerm [hub_data_source $enable]]
            || [[hub_data_source $enable] getName] ne "scan_en"} {
            lappend problems "spare flop $instance has no scan_en on SE"
        }
    }
    if {$used} {
        lappend island_used($island) $instance
    }
}

# Full islands and their centres
set full [dict create clk_core {} clk_reg {}]
set report [open $::env(HUB_SPARE_REPORT) w]
puts $report "# Generated by scripts/check_spares.tcl from [file tail $::env(HUB_CHECK_ODB)]"
puts $report "island\tdomain\tcentre_x_um\tcentre_y_um\tcells\tused\tleft\tfull"
set cells 0
set used_cells 0
foreach island [lsort [array names island_domain]] {
    set domain $island_domain($island)
    set members $island_cells($island)
    set used [expr {[info exists island_used($island)] ? [llength $island_used($island)] : 0}]
    set is_full [expr {![info exists island_broken($island)] && !$used && [info exists island_centres($island)]
        && [llength $island_centres($island)] == [llength $members]}]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    if {[info exists island_centres($island)]} {
        foreach centre $island_centres($island) {
            set sum_x [expr {$sum_x + [lindex $centre 0]}]
            set sum_y [expr {$sum_y + [lindex $centre 1]}]
            incr count
        }
    }
    set centre_x [expr {$count ? $sum_x / $count : 0.0}]
    set centre_y [expr {$count ? $sum_y / $count : 0.0}]
    if {$is_full} {
        if {![dict exists $full $domain]} {
            lappend problems "island $island has the unknown domain $domain"
        } else {
            dict lappend full $domain [list $island $centre_x $centre_y]
        }
    }
    puts $report [format "%s\t%s\t%.2f\t%.2f\t%d\t%d\t%d\t%s" $island $domain $centre_x $centre_y \
        [llength $members] $used [expr {[llength $members] - $used}] [expr {$is_full ? "yes" : "no"}]]
    incr cells [llength $members]
    incr used_cells $used
}

# Registers
set distances [dict create clk_core {} clk_reg {}]
set far {}
dict for {inst domain} [hub_scan_domains] {
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest inf
    set nearest_island none
    foreach island [dict get $full $domain] {
        lassign $island name island_x island_y
        set distance [expr {hypot($x - $island_x, $y - $island_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_island $name
        }
    }
    dict lappend distances $domain $nearest
    if {$nearest > $limit} {
        lappend far [list $nearest [$inst getName] $domain $nearest_island]
    }
}
puts $report ""
puts $report [format "spare cells %d in %d islands, %d used, %d left" $cells [array size island_domain] \
    $used_cells [expr {$cells - $used_cells}]]
dict for {domain values} $distances {
    if {![llength $values]} {
        lappend problems "no register of $domain was found"
        continue
    }
    set sum 0.0
    set worst 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
        set worst [expr {max($worst, $value)}]
    }
    puts $report [format "%s: %d registers, %d full islands, distance to the nearest mean %.1f um, worst %.1f um (limit %.1f)" \
        $domain [llength $values] [llength [dict get $full $domain]] [expr {$sum / [llength $values]}] $worst $limit]
}
set far [lsort -real -decreasing -index 0 $far]
foreach entry [lrange $far 0 19] {
    lassign $entry distance name domain island
    puts $report [format "far: %s (%s) %.1f um from island %s" $name $domain $distance $island]
}
close $report
puts [exec cat $::env(HUB_SPARE_REPORT)]

if {[llength $far] && !$used_allowed} {
    lappend problems "[llength $far] registers lie more than $limit um from a full island of their domain"
}
if {[llength $problems]} {
    foreach problem [lrange $problems 0 49] {
        puts "FAIL spares: $problem"
    }
    exit 1
}
puts "spares: passed"
