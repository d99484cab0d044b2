# Copy of a placed database with one standard cell over the notch's west face, to see the keep-out check fail
# usage: HUB_CHECK_ODB=6_final.odb HUB_DAMAGED_ODB=scratch/notch_cell.odb openroad -exit -no_splash -threads 2 scripts/damage_notch_cell.tcl

source [file join [file dirname [file normalize [info script]]] .. flow lib.tcl]

foreach name {HUB_CHECK_ODB HUB_DAMAGED_ODB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL damage_notch_cell: $name is not set"
        exit 1
    }
}
if {[file normalize $::env(HUB_DAMAGED_ODB)] eq [file normalize $::env(HUB_CHECK_ODB)]} {
    puts "FAIL damage_notch_cell: the damaged copy would replace its source"
    exit 1
}
read_db $::env(HUB_CHECK_ODB)
set block [ord::get_db_block]
set floor [hub_floor]
set dbu [dict get $floor dbu]
lassign [dict get $floor notch] notch_x0 notch_y0 notch_x1 notch_y1

# Row nearest the middle of the notch's height
set middle [expr {($notch_y0 + $notch_y1) / 2}]
set y ""
foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {$y eq "" || abs($row_y - $middle) < abs($y - $middle)} {
        set y $row_y
    }
}

# A buffer of its own, half of it west of the face and half inside the notch
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$master eq "NULL" || $y eq ""} {
    puts "FAIL damage_notch_cell: no BUFx2_ASAP7_75t_R master or no row"
    exit 1
}
set x [expr {$notch_x0 - [$master getWidth] / 2}]
set inst [odb::dbInst_create $block $master hub_notch_cell]
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus PLACED

write_db $::env(HUB_DAMAGED_ODB)
set box [$inst getBBox]
puts [format "damage_notch_cell: hub_notch_cell (BUFx2_ASAP7_75t_R) at (%.3f, %.3f) to (%.3f, %.3f) um, notch west face at x = %.3f um, in %s" \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double([$box yMax]) / $dbu}] [expr {double($notch_x0) / $dbu}] $::env(HUB_DAMAGED_ODB)]
