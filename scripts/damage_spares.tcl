# Copy of a database with spare islands damaged, to see scripts/check_spares.tcl fail: in each
# island of HUB_USED_ISLANDS one gate input leaves its tie for scan_en, so the island is no longer
# full, and one spare flop of HUB_RESIZED_ISLAND becomes SDFHx2
# usage: HUB_CHECK_ODB=3_place.odb HUB_DAMAGED_ODB=scratch/spares.odb HUB_USED_ISLANDS="c28 c33 c37"
#     HUB_RESIZED_ISLAND=c00 openroad -exit -no_splash -threads 2 scripts/damage_spares.tcl

foreach name {HUB_CHECK_ODB HUB_DAMAGED_ODB HUB_USED_ISLANDS HUB_RESIZED_ISLAND} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL damage_spares: $name is not set"
        exit 1
    }
}
if {[file normalize $::env(HUB_DAMAGED_ODB)] eq [file normalize $::env(HUB_CHECK_ODB)]} {
    puts "FAIL damage_spares: the damaged copy would replace its source"
    exit 1
}
read_db $::env(HUB_CHECK_ODB)
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
foreach island $::env(HUB_USED_ISLANDS) {
    set done 0
    foreach inst [$block getInsts] {
        if {![string match "spare_${island}_*_nand2x1" [$inst getName]]} continue
        $inst setDoNotTouch 0
        set input [$inst findITerm A]
        [$input getNet] setDoNotTouch 0
        $input disconnect
        $input connect $enable
        puts "damage_spares: [$inst getName]/A now on scan_en"
        set done 1
        break
    }
    if {!$done} {
        puts "FAIL damage_spares: island $island has no NAND2"
        exit 1
    }
}
foreach inst [$block getInsts] {
    if {![string match "spare_$::env(HUB_RESIZED_ISLAND)_*_sdfhx1" [$inst getName]]} continue
    $inst swapMaster [[ord::get_db] findMaster SDFHx2_ASAP7_75t_L]
    puts "damage_spares: [$inst getName] now SDFHx2_ASAP7_75t_L"
    break
}
write_db $::env(HUB_DAMAGED_ODB)
