# Test of flow/eco_markers.tcl, the ECO stage's split of the router's markers
# four.rpt holds four markers copied from the detailed router's report of the eco-1 dry run;
# unparsed.rpt is its first marker followed by a line that the router never writes. cut.rpt is
# the V5 marker of eco-2's second run, and badbox.rpt the same with a box that does not parse.
# Run: make eco-markers-test (tclsh). Prints PASS or FAIL lines and exits 1 on any FAIL.

set here [file dirname [file normalize [info script]]]
source [file join $here .. .. flow eco_markers.tcl]
set failures 0
proc expect {label condition} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS eco_markers: $label"
    } else {
        puts "FAIL eco_markers: $label"
        incr ::failures
    }
}

# No marker on the change: all four are others, on three nets
lassign [eco_markers $here/four.rpt {_08249_ spare_c04_low} {spare_c04_00_sdfhx1}] own others nets
expect "a change with no marker of its own keeps none (0 own, 4 others)" {[llength $own] == 0 && [llength $others] == 4}
expect "the others name 4 nets" {[llength $nets] == 4}

# A marker on a touched net and one on a used cell are the change's own
lassign [eco_markers $here/four.rpt {VSS} {}] own others nets
expect "a touched net's marker is the change's own (1 of 4)" {[llength $own] == 1 && [llength $others] == 3}
lassign [eco_markers $here/four.rpt {} [list {u_search.g_lane\[11\].u_clock_gate.u_cell}]] own others nets
expect "a used cell's marker is the change's own (1 of 4)" {[llength $own] == 1}

# A cut marker keeps its layer and box, which the stage's keep-out takes
lassign [eco_markers $here/cut.rpt {eco_gate_45_y} {}] own others nets
expect "a cut marker keeps its layer and box (V5 98.7360 61.7920 98.7600 61.8240)" \
    {[llength $own] == 1 && [lindex $own 0 3] eq "V5" && [lindex $own 0 4] eq {98.7360 61.7920 98.7600 61.8240}}

# A report that is missing or that does not parse is an error, never an empty list
expect "a box that does not parse is an error" {[catch {eco_markers $here/badbox.rpt {} {}} message] && [string match "*does not parse*" $message]}
expect "a missing report is an error" {[catch {eco_markers $here/missing.rpt {} {}}]}
expect "an unparsed line is an error" {[catch {eco_markers $here/unparsed.rpt {} {}} message] && [string match "*does not parse*" $message]}

if {$failures} {
    puts "eco_markers test: $failures failed"
    exit 1
}
puts "eco_markers test: passed"
