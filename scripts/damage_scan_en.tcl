# Copy of a routed database with one scan flop's SE pin moved from the scan_en tree to the
# flop's own D net, to see the scan_en report fail
# usage: HUB_CHECK_ODB=6_final.odb HUB_DAMAGED_ODB=scratch/scan_en.odb openroad -exit -no_splash -threads 2 scripts/damage_scan_en.tcl

foreach name {HUB_CHECK_ODB HUB_DAMAGED_ODB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL damage_scan_en: $name is not set"
        exit 1
    }
}
if {[file normalize $::env(HUB_DAMAGED_ODB)] eq [file normalize $::env(HUB_CHECK_ODB)]} {
    puts "FAIL damage_scan_en: the damaged copy would replace its source"
    exit 1
}
read_db $::env(HUB_CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set data [$inst findITerm D]
    if {$enable eq "NULL" || $data eq "NULL" || [$data getNet] eq "NULL"} continue
    set net [$data getNet]
    $enable disconnect
    $enable connect $net
    puts "damage_scan_en: [$inst getName]/SE now on [$net getName]"
    write_db $::env(HUB_DAMAGED_ODB)
    exit 0
}
puts "FAIL damage_scan_en: no scan flop with SE and D"
exit 1
