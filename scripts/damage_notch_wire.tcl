# Copy of a routed database with one routed M4 segment in the notch or over its edge, to see the
# keep-out check fail
# usage: HUB_CHECK_ODB=6_final.odb HUB_DAMAGED_ODB=scratch/notch_wire.odb [HUB_DAMAGE_MODE=inside|edge]
#        openroad -exit -no_splash -threads 2 scripts/damage_notch_wire.tcl

source [file join [file dirname [file normalize [info script]]] .. flow lib.tcl]

foreach name {HUB_CHECK_ODB HUB_DAMAGED_ODB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL damage_notch_wire: $name is not set"
        exit 1
    }
}
if {[file normalize $::env(HUB_DAMAGED_ODB)] eq [file normalize $::env(HUB_CHECK_ODB)]} {
    puts "FAIL damage_notch_wire: the damaged copy would replace its source"
    exit 1
}
set mode inside
if {[info exists ::env(HUB_DAMAGE_MODE)] && $::env(HUB_DAMAGE_MODE) ne ""} {
    set mode $::env(HUB_DAMAGE_MODE)
}
if {$mode ni {inside edge}} {
    puts "FAIL damage_notch_wire: HUB_DAMAGE_MODE is $mode, not inside or edge"
    exit 1
}
read_db $::env(HUB_CHECK_ODB)
set block [ord::get_db_block]
set floor [hub_floor]
set dbu [dict get $floor dbu]

# A 10 um segment on a net of its own, either across the middle of the notch or from the
# core over the notch's west face, half of it inside
lassign [dict get $floor notch] notch_x0 notch_y0 notch_x1 notch_y1
set y [expr {($notch_y0 + $notch_y1) / 2}]
if {$mode eq "inside"} {
    set x [expr {($notch_x0 + $notch_x1) / 2}]
} else {
    set x $notch_x0
}
set half [expr {5 * $dbu}]
set layer [[[ord::get_db] getTech] findLayer M4]
set net [odb::dbNet_create $block hub_notch_damage]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [expr {$x - $half}] $y
$encoder addPoint [expr {$x + $half}] $y
$encoder end

write_db $::env(HUB_DAMAGED_ODB)
puts [format "damage_notch_wire: $mode, net hub_notch_damage on M4 from (%.3f, %.3f) to (%.3f, %.3f) um in %s" \
    [expr {double($x - $half) / $dbu}] [expr {double($y) / $dbu}] [expr {double($x + $half) / $dbu}] \
    [expr {double($y) / $dbu}] $::env(HUB_DAMAGED_ODB)]
