# Test of the change file's reading, checks and mapping order (flow/metal_eco_change.tcl)
# The block is a stand-in: five placed cells on four nets, a port and a few kit cells.
# Run: make eco-stage-test (tclsh). Prints PASS or FAIL lines and exits 1 on any FAIL.

set here [file dirname [file normalize [info script]]]
source [file join $here .. .. flow metal_eco_change.tcl]
set failures 0
proc expect {label condition} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS eco_stage: $label"
    } else {
        puts "FAIL eco_stage: $label"
        incr ::failures
    }
}

# Stand-in block
set kit [dict create \
    INVx1_ASAP7_75t_R {A input Y output} \
    NAND2x1_ASAP7_75t_R {A input B input Y output} \
    AO22x1_ASAP7_75t_R {A1 input A2 input B1 input B2 input Y output} \
    XOR2x1_ASAP7_75t_R {A input B input Y output} \
    SDFHx1_ASAP7_75t_R {CLK input D input SE input SI input QN output}]
set nets [dict create n_a u_a/Y n_b u_b/Y n_c u_c/Y count_d\[0\] u_d/Y stream_in - eco_old u_d/Y]
set pins [dict create \
    u_a/Y {output n_a} u_b/A {input n_a} u_b/Y {output n_b} u_c/A {input n_b} u_c/Y {output n_c} \
    u_d/A {input n_c} u_d/Y {output count_d\[0\]} u_e/A {input n_c} u_e/B {input count_d\[0\]} u_e/C {input ""}]
set places [dict create u_a {0 0} u_b {10 0} u_c {20 0} u_d {30 0} u_e {40 0}]
proc lookup {what name} {
    global kit nets pins places
    switch -- $what {
        pins { return [expr {[dict exists $kit $name] ? [dict get $kit $name] : {}}] }
        net { return [expr {[dict exists $nets $name] ? [dict get $nets $name] : ""}] }
        pin { return [expr {[dict exists $pins $name] ? [dict get $pins $name] : ""}] }
        inst { return [dict exists $places $name] }
    }
}

# Places: an existing net is at its driver, a moved load at its cell; spares sit where asked
proc locate {join} {
    global pins nets places
    lassign $join type target
    if {$type eq "net"} {
        if {[dict exists $pins $target]} {
            set target [lindex [dict get $pins $target] 1]
        }
        set driver [dict get $nets $target]
        return [expr {$driver eq "-" ? "" : [dict get $places [lindex [split $driver /] 0]]}]
    }
    return [dict get $places [lindex [split $target /] 0]]
}
proc choose {name x y} {
    return [list $x $y]
}

set scratch [file join /tmp eco_stage_test_[pid]]
file mkdir $scratch
set number 0
proc change {text} {
    global scratch number
    set path [file join $scratch change_[incr number].eco]
    set output [open $path w]
    puts $output $text
    close $output
    return $path
}
proc failure {text} {
    if {[catch {eco_change_read [change $text] lookup} message]} {
        return $message
    }
    return "(no failure)"
}

# The lines of the dry run as they were keep their meaning
set change [eco_change_read [change {
cell clone SDFHx1_ASAP7_75t_R clk_core
connect clone/D u_b/A
move u_c/A clone/QN
cell copy NAND2x1_ASAP7_75t_R
connect copy/A n_a
connect copy/B u_e/B
move u_e/A copy/Y
}] lookup]
expect "the old lines read as before (2 cells, 2 outputs)" \
    {[dict size [dict get $change cells]] == 2 && [dict get $change outputs] eq {clone/QN u_c/A copy/Y u_e/A}}
expect "an old-style output gets the net eco_NAME_PIN" {[dict get $change output_nets copy/Y] eq "eco_copy_Y"}
expect "an input onto an existing pin joins that pin's net" \
    {[dict get $change inputs copy/B source] eq {existing u_e/B}}

# A chain through a declared net and through OTHER/OUT, with an output that drives new and
# existing loads
set chain {
cell inv_a INVx1_ASAP7_75t_R
cell inv_b INVx1_ASAP7_75t_R
cell gate NAND2x1_ASAP7_75t_R
net eco_chain
connect inv_a/A n_a
connect inv_a/Y eco_chain
connect inv_b/A eco_chain
connect gate/A inv_b/Y
connect gate/B n_c
move u_c/A inv_b/Y
move u_e/A gate/Y
}
set change [eco_change_read [change $chain] lookup]
expect "a declared net has its driver and its load" \
    {[dict get $change nets eco_chain driver] eq "inv_a/Y" && [dict get $change nets eco_chain loads] eq "inv_b/A"}
expect "an output drives a new and an existing load" {[lsort [dict get $change outputs inv_b/Y]] eq {gate/A u_c/A}}
expect "an output without a declared net gets eco_NAME_PIN" {[dict get $change output_nets inv_b/Y] eq "eco_inv_b_Y"}
set order [eco_change_map $change locate choose]
expect "every cell is ready in the first round, in the change's order" \
    {[lmap entry $order {lindex $entry 0}] eq {inv_a inv_b gate} && [lsort -unique [lmap entry $order {lindex $entry 1}]] eq 1}
expect "inv_a maps at its net's driver, inv_b between inv_a and its load" \
    {[lrange [lindex $order 0] 2 3] eq {0.0 0.0} && [lrange [lindex $order 1] 2 3] eq {10.0 0.0}}

# Rounds: a cell that joins only new cells waits for them
set change [eco_change_read [change {
cell last INVx1_ASAP7_75t_R
cell middle INVx1_ASAP7_75t_R
cell first INVx1_ASAP7_75t_R
connect last/A middle/Y
connect middle/A first/Y
connect first/A n_a
move u_e/A last/Y
}] lookup]
set order [eco_change_map $change locate choose]
expect "a chain maps in rounds (last and first, then middle)" \
    {[lmap entry $order {lrange $entry 0 1}] eq {{last 1} {first 1} {middle 2}}}
expect "the middle cell maps between its neighbours" {[lrange [lindex $order 2] 2 3] eq {20.0 0.0}}

# A flop and its recirculating mux: the cycle breaks on the existing nets
set change [eco_change_read [change {
cell bit SDFHx1_ASAP7_75t_R clk_core
cell hold_mux AO22x1_ASAP7_75t_R
cell enable_bar INVx1_ASAP7_75t_R
net eco_bit_q
connect bit/QN eco_bit_q
connect bit/D hold_mux/Y
connect hold_mux/A1 eco_bit_q
connect hold_mux/A2 enable_bar/Y
connect hold_mux/B1 n_b
connect hold_mux/B2 n_c
connect enable_bar/A n_c
move u_e/A eco_bit_q
}] lookup]
set order [eco_change_map $change locate choose]
expect "a flop maps by its input side, after its mux (hold_mux and enable_bar, then bit)" \
    {[lmap entry $order {lrange $entry 0 1}] eq {{hold_mux 1} {enable_bar 1} {bit 2}}}
expect "the flop maps at its mux, not between its mux and its load" \
    {[lrange [lindex $order 2] 2 3] eq [lrange [lindex $order 0] 2 3]}

# First cells map ahead of the rest, from existing pins and each other
set change [eco_change_read [change {
cell early INVx1_ASAP7_75t_R
cell late_gate NAND2x1_ASAP7_75t_R
first late_gate
cell late_inv INVx1_ASAP7_75t_R
first late_inv
connect early/A n_a
connect late_inv/A n_c
connect late_gate/A early/Y
connect late_gate/B late_inv/Y
move u_e/A late_gate/Y
}] lookup]
set order [eco_change_map $change locate choose]
expect "first cells map in rounds of their own, then the rest (late_gate, late_inv, early)" \
    {[lmap entry $order {lrange $entry 0 1}] eq {{late_gate 1} {late_inv 1} {early 2}}}
expect "a first cell's place counts only what is placed when it maps (late_gate at its load)" \
    {[lmap v [lrange [lindex $order 0] 2 3] {expr {double($v)}}] eq [lmap v [locate {load u_e/A}] {expr {double($v)}}]}

# No place at all
set change [eco_change_read [change {
cell ring_a INVx1_ASAP7_75t_R
cell ring_b INVx1_ASAP7_75t_R
connect ring_a/A ring_b/Y
connect ring_b/A ring_a/Y
}] lookup]
expect "cells that join only each other fail the mapping" \
    {[catch {eco_change_map $change locate choose} message] && [string match "new cells ring_a, ring_b join no placed pin*" $message]}

# A pin whose only join is a port's net has no place
set change [eco_change_read [change {
cell lone INVx1_ASAP7_75t_R
connect lone/A stream_in
move u_e/C lone/Y
}] lookup]
expect "a moved load gives a place where the joined net has none" {[llength [eco_change_map $change locate choose]] == 1}

# Failures, each naming its line
set cases {
    "a declared net without a driver"
    "cell inv INVx1_ASAP7_75t_R\nnet eco_x\nconnect inv/A eco_x\nmove u_e/A inv/Y"
    "line 2: new net eco_x has no driver*"

    "a declared net with two drivers"
    "cell one INVx1_ASAP7_75t_R\ncell two INVx1_ASAP7_75t_R\nnet eco_x\nconnect one/A n_a\nconnect two/A n_a\nconnect one/Y eco_x\nconnect two/Y eco_x\nmove u_e/A eco_x"
    "line 7: new net eco_x gets a second driver, two/Y, after one/Y (line 6)"

    "a declared net without a load"
    "cell inv INVx1_ASAP7_75t_R\nnet eco_x\nconnect inv/A n_a\nconnect inv/Y eco_x\nmove u_e/A inv/Y"
    "line 2: new net eco_x has no load"

    "an output onto an existing net"
    "cell inv INVx1_ASAP7_75t_R\nconnect inv/A n_a\nconnect inv/Y n_b"
    "line 3: connect puts the output inv/Y onto the existing net of n_b, which u_b/Y drives*"

    "an output onto an existing cell's output"
    "cell inv INVx1_ASAP7_75t_R\nconnect inv/A n_a\nconnect inv/Y u_c/Y"
    "line 3: connect puts the output inv/Y onto the existing net of u_c/Y, which u_c/Y drives*"

    "an output onto another new cell's output"
    "cell one INVx1_ASAP7_75t_R\ncell two INVx1_ASAP7_75t_R\nconnect one/A n_a\nconnect two/A n_a\nconnect one/Y two/Y"
    "line 5: connect joins the output one/Y to two/Y of another new cell*"

    "an input left unconnected"
    "cell gate NAND2x1_ASAP7_75t_R\nconnect gate/A n_a\nmove u_e/A gate/Y"
    "line 1: new cell gate leaves its input B unconnected"

    "a new cell that drives nothing"
    "cell inv INVx1_ASAP7_75t_R\nconnect inv/A n_a"
    "line 1: new cell inv drives nothing"

    "a new-cell pin that does not exist, in a connect"
    "cell inv INVx1_ASAP7_75t_R\nconnect inv/B n_a"
    "line 2: new cell inv (INVx1_ASAP7_75t_R) has no pin B"

    "a new-cell pin that does not exist, as a target"
    "cell one INVx1_ASAP7_75t_R\ncell two INVx1_ASAP7_75t_R\nconnect one/A n_a\nconnect two/A one/Z"
    "line 4: new cell one (INVx1_ASAP7_75t_R) has no pin Z"

    "a new-cell pin that does not exist, in a move"
    "cell inv INVx1_ASAP7_75t_R\nconnect inv/A n_a\nmove u_e/A inv/QN"
    "line 3: new cell inv (INVx1_ASAP7_75t_R) has no pin QN"

    "an input onto a new cell's input"
    "cell one INVx1_ASAP7_75t_R\ncell two INVx1_ASAP7_75t_R\nconnect one/A n_a\nconnect two/A one/A"
    "line 4: connect target one/A is an input of a new cell, not an output"

    "a move onto a new cell's input"
    "cell inv INVx1_ASAP7_75t_R\nconnect inv/A n_a\nmove u_e/A inv/A"
    "line 3: move puts u_e/A onto inv/A, an input of a new cell"

    "a declared net that exists"
    "net eco_old"
    "line 1: new net eco_old already exists in the block"

    "a declared net without the eco_ prefix"
    "net chain_mid"
    "line 1: new net chain_mid must be named eco_*"

    "a declared net twice"
    "net eco_x\nnet eco_x"
    "line 2: new net eco_x is already declared on line 1"

    "an output on two declared nets"
    "cell inv INVx1_ASAP7_75t_R\nnet eco_x\nnet eco_y\nconnect inv/A n_a\nconnect inv/Y eco_x\nconnect inv/Y eco_y"
    "line 6: inv/Y drives new net eco_x already (line 5)"

    "an input connected twice"
    "cell inv INVx1_ASAP7_75t_R\nconnect inv/A n_a\nconnect inv/A n_b"
    "line 3: inv/A is connected already on line 2"

    "a flop's clock in a connect"
    "cell bit SDFHx1_ASAP7_75t_R clk_core\nconnect bit/CLK n_a"
    "line 2: connect moves bit/CLK, which the spare flop keeps on its clock or scan chain"

    "a new cell named like an existing instance"
    "cell u_a INVx1_ASAP7_75t_R"
    "line 1: new cell u_a has the name of an existing instance*"

    "a flop without its domain"
    "cell bit SDFHx1_ASAP7_75t_R"
    "line 1: new flop bit names no clock domain*"

    "a kind that the kit lacks"
    "cell adder FAx1_ASAP7_75t_R"
    "line 1: FAx1_ASAP7_75t_R is no cell of the kit"

    "first naming no new cell"
    "cell inv INVx1_ASAP7_75t_R\nconnect inv/A n_a\nmove u_e/A inv/Y\nfirst other"
    "line 4: first names no new cell: other"

    "first twice for one cell"
    "cell inv INVx1_ASAP7_75t_R\nfirst inv\nfirst inv\nconnect inv/A n_a\nmove u_e/A inv/Y"
    "line 3: new cell inv is first already"

    "a line that changes the base layers"
    "resize u_a BUFx4_ASAP7_75t_R"
    "line 1 asks for 'resize', which changes the base layers"

    "a connect target that is neither a net nor a pin"
    "cell inv INVx1_ASAP7_75t_R\nconnect inv/A n_z"
    "line 2: connect target n_z is neither a net nor a connected pin"

    "a move of an output"
    "cell inv INVx1_ASAP7_75t_R\nconnect inv/A n_a\nmove u_a/Y inv/Y"
    "line 3: move names no input pin: u_a/Y"

    "a declared net with the name that the stage gives an output"
    "cell inv INVx1_ASAP7_75t_R\ncell other INVx1_ASAP7_75t_R\nnet eco_inv_Y\nconnect inv/A n_a\nconnect other/A n_a\nconnect other/Y eco_inv_Y\nmove u_e/A eco_inv_Y\nmove u_c/A inv/Y"
    "line 3: new net eco_inv_Y has the name that the stage gives the output inv/Y"

    "a domain on a cell that is no flop"
    "cell inv INVx1_ASAP7_75t_R clk_core"
    "line 1: new cell inv is no flop, so it takes no clock domain"

    "a connect of a cell that is not declared"
    "cell inv INVx1_ASAP7_75t_R\nconnect other/A n_a"
    "line 2: connect names no new cell: other/A"

    "a move onto a cell that is not declared"
    "cell inv INVx1_ASAP7_75t_R\nconnect inv/A n_a\nmove u_e/A other/Y"
    "line 3: move names no new cell: other/Y"

    "an input moved twice"
    "cell inv INVx1_ASAP7_75t_R\nconnect inv/A n_a\nmove u_e/A inv/Y\nmove u_e/A inv/Y"
    "line 4: u_e/A moves already on line 3"

    "a change without a cell"
    "net eco_x"
    "the change adds no cell"
}
foreach {label text pattern} $cases {
    set message [failure [subst -nobackslashes -nocommands [string map {\\n \n} $text]]]
    if {![string match $pattern $message]} {
        puts "  got: $message"
    }
    expect "$label fails: [string range $pattern 0 60]" {[string match $pattern $message]}
}

file delete -force $scratch
if {$failures} {
    puts "eco_stage test: $failures failed"
    exit 1
}
puts "eco_stage test: passed"
