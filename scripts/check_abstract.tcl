# Abstract LEF of the hand-off against the final block, the hand-off netlist and the pin order
# HUB_HANDOFF is the hand-off folder.

source $::env(HUB_FLOW_DIR)/lib.tcl
set handoff $::env(HUB_HANDOFF)
set problems {}
set lines {}

proc fail_input {message} {
    puts "FAIL abstract: $message"
    exit 1
}

foreach name {hubnerite.lef hubnerite.v hubnerite_pins.txt} {
    if {![file exists $handoff/$name]} {
        fail_input "$handoff/$name is missing"
    }
}
file mkdir $handoff/checks

# Die and notch of the final block, in um from the die's lower-left corner
read_db $::env(RESULTS_DIR)/6_final.odb
set floor [hub_floor]
set block_dbu [dict get $floor dbu]
lassign [dict get $floor die] die_x0 die_y0 die_x1 die_y1
set die_width [expr {double($die_x1 - $die_x0) / $block_dbu}]
set die_height [expr {double($die_y1 - $die_y0) / $block_dbu}]
set notch {}
foreach value [dict get $floor notch] origin [list $die_x0 $die_y0 $die_x0 $die_y0] {
    lappend notch [expr {double($value - $origin) / $block_dbu}]
}

# Abstract
# The LEF is read into a database of its own with the kit's technology LEF. Positions must agree
# within one manufacturing grid.
set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $::env(TECH_LEF)
odb::read_lef $lef_db $handoff/hubnerite.lef
set master [$lef_db findMaster hubnerite]
if {$master eq "NULL"} {
    fail_input "hubnerite.lef does not define hubnerite"
}
set tech [$lef_db getTech]
set dbu [$tech getDbUnitsPerMicron]
set grid [expr {double([$tech getManufacturingGrid]) / $dbu}]
if {$grid <= 0} {
    fail_input "the technology LEF gives no manufacturing grid"
}
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Size
set width [um [$master getWidth]]
set height [um [$master getHeight]]
lappend lines [format "size: %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
if {abs($width - $die_width) > $grid || abs($height - $die_height) > $grid} {
    lappend problems [format "SIZE %.3f BY %.3f is not the die's %.3f x %.3f um" $width $height $die_width $die_height]
}

# Ports of the netlist
# The header ends at the first wire or instance.
set ports [dict create]
set input [open $handoff/hubnerite.v r]
set header ""
while {[gets $input line] >= 0} {
    if {[regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line] && ![regexp {^\s*(module|input|output|inout)\y} $line]} {
        break
    }
    append header $line "\n"
}
close $input
foreach {match direction range names} [regexp -all -inline {\y(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);} $header] {
    foreach name [split [string map {" " "" "\n" ""} $names] ","] {
        if {$range eq ""} {
            dict set ports $name [string toupper $direction]
        } else {
            regexp {\[(\d+):(\d+)\]} $range -> high low
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" [string toupper $direction]
            }
        }
    }
}
if {![dict size $ports]} {
    fail_input "no port declarations in hubnerite.v"
}

# Pins of the abstract against the ports
set pins [dict create]
set supplies 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        incr supplies
        continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set pins $name $boxes
    if {![dict exists $ports $name]} {
        lappend problems "pin $name is not a port of the netlist"
    } elseif {[dict get $ports $name] ne [$mterm getIoType]} {
        lappend problems "pin $name is [$mterm getIoType] in the LEF, [dict get $ports $name] in the netlist"
    }
    if {![llength $boxes]} {
        lappend problems "pin $name has no shape"
    }
}
dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
        lappend problems "port $name of the netlist has no pin in the LEF"
    }
}
lappend lines "pins: [dict size $pins] signal pins and $supplies supply pins, [dict size $ports] ports in the netlist"

# Pin order
# A pin's edge is the die edge that its shape touches, and its position is the shape's centre.
proc edge_of {x0 y0 x1 y1} {
    if {$x0 <= $::grid} {
        return west
    } elseif {$x1 >= $::width - $::grid} {
        return east
    } elseif {$y0 <= $::grid} {
        return south
    } elseif {$y1 >= $::height - $::grid} {
        return north
    }
    return none
}
set shapes [dict create]
dict for {name boxes} $pins {
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set x0 [um $x0]
        set y0 [um $y0]
        set x1 [um $x1]
        set y1 [um $y1]
        dict lappend shapes $name [list [edge_of $x0 $y0 $x1 $y1] $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
}
set input [open $handoff/hubnerite_pins.txt r]
set rows [lsearch -all -inline -not -regexp [split [string trimright [read $input] "\n"] "\n"] {^#}]
close $input
if {[lindex $rows 0] ne "pin\tedge\torder\tlayer\tx_um\ty_um"} {
    fail_input "hubnerite_pins.txt has no header pin, edge, order, layer, x_um, y_um"
}
set listed [dict create]
set orders [dict create]
foreach row [lrange $rows 1 end] {
    set fields [split $row "\t"]
    lassign $fields name edge order layer x y
    if {[llength $fields] != 6 || ![string is integer -strict $order] || ![string is double -strict $x] \
            || ![string is double -strict $y]} {
        fail_input "hubnerite_pins.txt line does not parse: $row"
    }
    dict lappend listed $name [list $edge $layer $x $y]
    dict lappend orders $edge [list $order [expr {$edge in {west east} ? $y : $x}] $name]
}
dict for {name entries} $listed {
    if {![dict exists $shapes $name]} {
        lappend problems "$name is in the pin order but has no pin in the LEF"
    }
}
set worst 0.0
dict for {name found} $shapes {
    if {![dict exists $listed $name]} {
        lappend problems "pin $name is not in the pin order"
        continue
    }
    set entries [dict get $listed $name]
    if {[llength $entries] != [llength $found]} {
        lappend problems "pin $name has [llength $found] shapes in the LEF, [llength $entries] in the pin order"
        continue
    }
    foreach shape $found {
        lassign $shape edge layer x y
        set match ""
        foreach entry $entries {
            lassign $entry listed_edge listed_layer listed_x listed_y
            set distance [expr {max(abs($x - $listed_x), abs($y - $listed_y))}]
            if {$listed_layer eq $layer && $distance <= $grid + 1e-9} {
                set match $entry
                set worst [expr {max($worst, $distance)}]
                break
            }
        }
        if {$match eq ""} {
            lappend problems [format "pin %s: LEF shape on %s at (%.3f, %.3f) is not in the pin order" $name $layer $x $y]
        } elseif {[lindex $match 0] ne $edge} {
            lappend problems "pin $name is on the $edge edge in the LEF, [lindex $match 0] in the pin order"
        }
    }
}
dict for {edge entries} $orders {
    set expected 0
    foreach entry [lsort -real -index 1 $entries] {
        lassign $entry order along name
        if {$order != $expected} {
            lappend problems "pin order: $name is number $order on the $edge edge, $expected by position"
            break
        }
        incr expected
    }
    lappend lines "edge $edge: [llength $entries] pins"
}
lappend lines [format "pin order: largest offset %.4f um, tolerance %.3f um (one manufacturing grid)" $worst $grid]

# Notch
# A shape may end on the notch's faces but not reach into it.
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
lappend lines [format "notch: (%.3f, %.3f) to (%.3f, %.3f) um" {*}$notch]
proc in_notch {x0 y0 x1 y1} {
    lassign $::notch notch_x0 notch_y0 notch_x1 notch_y1
    set x0 [um $x0]
    set y0 [um $y0]
    set x1 [um $x1]
    set y1 [um $y1]
    return [expr {$x1 > $notch_x0 + 1e-6 && $y1 > $notch_y0 + 1e-6 && $x0 < $notch_x1 - 1e-6 && $y0 < $notch_y1 - 1e-6}]
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend problems "pin [$mterm getName] has a shape on [[$box getTechLayer] getName] in the notch"
            }
        }
    }
}
set obstructions 0
foreach box [$master getObstructions] {
    incr obstructions
    if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set layer [expr {[$box getTechLayer] eq "NULL" ? "a via" : [[$box getTechLayer] getName]}]
        lappend problems [format "an obstruction on %s reaches into the notch (%.3f %.3f %.3f %.3f)" $layer \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
lappend lines "obstructions: $obstructions rectangles"

# Report
foreach problem $problems {
    lappend lines "FAIL abstract: $problem"
}
lappend lines "abstract: [expr {[llength $problems] ? "FAIL, [llength $problems] problems" : "passed"}]"
set output [open $handoff/checks/abstract.txt w]
puts $output "# Generated by scripts/check_abstract.tcl"
puts $output [join $lines "\n"]
close $output
puts [join $lines "\n"]
if {[llength $problems]} {
    exit 1
}
