# Slice registers FIRM or PLACED
# The slice registers sit FIRM on their scripted sites, where the legalizer never moves them. A
# repair that widens one (two divider registers became SDFHx3 in the global route's repair) then
# leaves it over a tap (DPL-0033). Each legalization after a repair therefore runs with them
# PLACED, so that it moves only the ones that overlap, and check_slices.tcl still holds every one
# to 1 um of its site.
proc hub_slices_status {status} {
    set block [ord::get_db_block]
    set input [open $::env(RESULTS_DIR)/slices.tsv r]
    gets $input
    set count 0
    while {[gets $input line] >= 0} {
        set name [lindex [split $line "\t"] 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "slices: $name of slices.tsv is not in the block"
        }
        $inst setPlacementStatus $status
        incr count
    }
    close $input
    puts "Slices: $count registers $status"
}
