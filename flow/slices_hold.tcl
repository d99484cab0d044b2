# Slice registers held against resizing
# The slice registers sit FIRM on their scripted sites, so the legalizer after a repair never
# moves them, and one that the repair made wider overlapped a tap (DPL-0033 after the global
# route's repair). They are dont_touch for each repair and free again after it.
proc hub_hold_slices {on} {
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
        $inst setDoNotTouch $on
        incr count
    }
    close $input
    puts "Slices: $count registers [expr {$on ? "held against" : "free for"}] resizing"
}
