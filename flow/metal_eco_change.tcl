# Change file of a metal-only ECO: reading, checks and mapping order
# Plain Tcl, so that tclsh runs it against a stand-in for the database (tests/eco_stage/test.tcl).

proc eco_change_flop {kind} {
    return [regexp {^S?DFF?[HL]} $kind]
}

proc eco_change_split {text} {
    set slash [string last / $text]
    if {$slash < 1} {
        return ""
    }
    return [list [string range $text 0 [expr {$slash - 1}]] [string range $text [expr {$slash + 1}] end]]
}

# Lines of a change, one operation each ('#' starts a comment):
#   cell NAME KIND [DOMAIN]      a new cell of the kit's cell KIND, a flop with its clock domain
#   net NAME                     a new net, named eco_*, that a new cell's output drives
#   connect NAME/PIN TARGET      an input of a new cell onto a declared net, onto another new cell's
#                                output (OTHER/OUT), or onto an existing net, named or as INSTANCE/PIN;
#                                or an output of a new cell onto the declared net that it drives
#   move INSTANCE/PIN SOURCE     an existing input onto a new cell's output (NAME/PIN) or a declared net
#   first NAME                   the new cell NAME maps ahead of the others (a cell on a late path)
# The database answers through the command lookup, called with one of:
#   pins KIND     dictionary from each signal pin of the kit's cell KIND to input or output, empty
#                 when the kit has no such cell
#   net NAME      the driver of the existing net NAME (INSTANCE/PIN or a port), "-" for a net
#                 without one, "" for no such net
#   pin TEXT      {direction net} of the existing pin INSTANCE/PIN, "" for no such pin
#   inst NAME     1 when an instance of that name exists
proc eco_change_read {path lookup} {
    if {![file exists $path]} {
        error "the change $path is missing"
    }
    set input [open $path r]
    set lines [split [read $input] "\n"]
    close $input

    # Lines
    set cells [dict create]
    set nets [dict create]
    set connects {}
    set moves {}
    set firsts {}
    set line_number 0
    foreach line $lines {
        incr line_number
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} continue
        set words [regexp -all -inline {\S+} $line]
        set keyword [lindex $words 0]
        switch -- $keyword {
            cell {
                if {[llength $words] ni {3 4}} {
                    error "line $line_number of the change does not parse: $line"
                }
                lassign $words - name kind domain
                if {[dict exists $cells $name]} {
                    error "line $line_number: new cell $name is already declared on line\
 [dict get $cells $name line]"
                }
                if {[string first / $name] >= 0 || [{*}$lookup inst $name]} {
                    error "line $line_number: new cell $name has the name of an existing instance, or a slash"
                }
                set pins [{*}$lookup pins $kind]
                if {![dict size $pins]} {
                    error "line $line_number: $kind is no cell of the kit"
                }
                set flop [eco_change_flop $kind]
                if {$flop && $domain ni {clk_core clk_reg}} {
                    error "line $line_number: new flop $name names no clock domain (clk_core or clk_reg)"
                }
                if {!$flop && $domain ne ""} {
                    error "line $line_number: new cell $name is no flop, so it takes no clock domain"
                }
                dict set cells $name [dict create kind $kind domain $domain line $line_number flop $flop pins $pins]
            }
            net {
                if {[llength $words] != 2} {
                    error "line $line_number of the change does not parse: $line"
                }
                set name [lindex $words 1]
                if {![regexp {^eco_[A-Za-z0-9_]+$} $name]} {
                    error "line $line_number: new net $name must be named eco_ and letters, digits or underscores"
                }
                if {[dict exists $nets $name]} {
                    error "line $line_number: new net $name is already declared on line [dict get $nets $name line]"
                }
                if {[{*}$lookup net $name] ne ""} {
                    error "line $line_number: new net $name already exists in the block"
                }
                dict set nets $name [dict create line $line_number driver "" loads {}]
            }
            connect - move {
                if {[llength $words] != 3} {
                    error "line $line_number of the change does not parse: $line"
                }
                lappend ${keyword}s [list $line_number {*}[lrange $words 1 2]]
            }
            first {
                if {[llength $words] != 2} {
                    error "line $line_number of the change does not parse: $line"
                }
                lappend firsts [list $line_number [lindex $words 1]]
            }
            resize - add - remove - place - swap {
                error "line $line_number asks for '$keyword', which changes the base layers"
            }
            default {
                error "line $line_number of the change does not parse: $line"
            }
        }
    }
    if {![dict size $cells]} {
        error "the change adds no cell"
    }
    set first {}
    foreach entry $firsts {
        lassign $entry line_number name
        if {![dict exists $cells $name]} {
            error "line $line_number: first names no new cell: $name"
        }
        if {$name in $first} {
            error "line $line_number: new cell $name is first already"
        }
        lappend first $name
    }

    # Connections
    # inputs: NAME/PIN -> {line source}, the source being {new NAME/PIN} (an output), {net NAME}
    # (declared) or {existing TARGET}. drivers: declared net -> NAME/PIN.
    set inputs [dict create]
    set drivers [dict create]
    foreach entry $connects {
        lassign $entry line_number pin target
        set parts [eco_change_split $pin]
        lassign $parts name pin_name
        if {![llength $parts] || ![dict exists $cells $name]} {
            error "line $line_number: connect names no new cell: $pin"
        }
        set cell [dict get $cells $name]
        if {![dict exists $cell pins $pin_name]} {
            error "line $line_number: new cell $name ([dict get $cell kind]) has no pin $pin_name"
        }
        if {[dict get $cell pins $pin_name] eq "output"} {
            if {[dict exists $nets $target]} {
                if {[dict get $nets $target driver] ne ""} {
                    error "line $line_number: new net $target gets a second driver, $pin, after\
 [dict get $nets $target driver] (line [dict get $drivers $target line])"
                }
                foreach {other driver} [dict get $drivers] {
                    if {[dict get $driver pin] eq $pin} {
                        error "line $line_number: $pin drives new net $other already (line [dict get $driver line])"
                    }
                }
                dict set nets $target driver $pin
                dict set drivers $target [dict create pin $pin line $line_number]
                continue
            }
            set other [eco_change_split $target]
            if {[llength $other] && [dict exists $cells [lindex $other 0]]} {
                error "line $line_number: connect joins the output $pin to $target of another new cell;\
 a new cell's input joins a new output, not the reverse"
            }
            set driver [{*}$lookup net $target]
            if {$driver eq ""} {
                set found [{*}$lookup pin $target]
                if {[llength $found]} {
                    set driver [{*}$lookup net [lindex $found 1]]
                }
            }
            if {$driver ne ""} {
                error "line $line_number: connect puts the output $pin onto the existing net of $target, which\
 [expr {$driver eq "-" ? "has no driver" : "$driver drives"}]; an output drives only a declared net, and an\
 existing input moves onto it with a move line"
            }
            error "line $line_number: connect target $target of the output $pin is no declared net"
        }
        if {[eco_change_flop [dict get $cell kind]] && $pin_name in {CLK SE SI}} {
            error "line $line_number: connect moves $pin, which the spare flop keeps on its clock or scan chain"
        }
        if {[dict exists $inputs $pin]} {
            error "line $line_number: $pin is connected already on line [dict get $inputs $pin line]"
        }
        if {[dict exists $nets $target]} {
            set source [list net $target]
        } else {
            set other [eco_change_split $target]
            if {[llength $other] && [dict exists $cells [lindex $other 0]]} {
                lassign $other other_name other_pin
                set other_cell [dict get $cells $other_name]
                if {![dict exists $other_cell pins $other_pin]} {
                    error "line $line_number: new cell $other_name ([dict get $other_cell kind]) has no pin $other_pin"
                }
                if {[dict get $other_cell pins $other_pin] ne "output"} {
                    error "line $line_number: connect target $target is an input of a new cell, not an output"
                }
                set source [list new $target]
            } elseif {[{*}$lookup net $target] ne ""} {
                set source [list existing $target]
            } else {
                set found [{*}$lookup pin $target]
                if {![llength $found] || [lindex $found 1] eq ""} {
                    error "line $line_number: connect target $target is neither a net nor a connected pin"
                }
                set source [list existing $target]
            }
        }
        dict set inputs $pin [dict create line $line_number source $source]
    }

    # Moves: INSTANCE/PIN -> {line source}, onto a new output or a declared net
    set moved [dict create]
    foreach entry $moves {
        lassign $entry line_number load source
        set found [{*}$lookup pin $load]
        if {![llength $found] || [lindex $found 0] ne "input"} {
            error "line $line_number: move names no input pin: $load"
        }
        if {[dict exists $moved $load]} {
            error "line $line_number: $load moves already on line [dict get $moved $load line]"
        }
        if {[dict exists $nets $source]} {
            dict set moved $load [dict create line $line_number source [list net $source]]
            continue
        }
        set parts [eco_change_split $source]
        lassign $parts name pin_name
        if {![llength $parts] || ![dict exists $cells $name]} {
            error "line $line_number: move names no new cell: $source"
        }
        set cell [dict get $cells $name]
        if {![dict exists $cell pins $pin_name]} {
            error "line $line_number: new cell $name ([dict get $cell kind]) has no pin $pin_name"
        }
        if {[dict get $cell pins $pin_name] ne "output"} {
            error "line $line_number: move puts $load onto $source, an input of a new cell"
        }
        dict set moved $load [dict create line $line_number source [list new $source]]
    }

    # Declared nets: one driver and at least one load each
    # A load of a declared net becomes a load of the output that drives it.
    dict for {name net} $nets {
        if {[dict get $net driver] eq ""} {
            error "line [dict get $net line]: new net $name has no driver (connect NAME/OUT $name)"
        }
    }
    set outputs [dict create]
    foreach {pin entry} [concat $inputs $moved] {
        lassign [dict get $entry source] type target
        if {$type eq "existing"} continue
        if {$type eq "net"} {
            dict set nets $target loads [concat [dict get $nets $target loads] [list $pin]]
            set target [dict get $nets $target driver]
        }
        dict lappend outputs $target $pin
    }
    dict for {name net} $nets {
        if {![llength [dict get $net loads]]} {
            error "line [dict get $net line]: new net $name has no load"
        }
    }

    # Every input but a flop's clock and scan pins is connected, so that no spare input stays
    # tied, and every new cell drives something.
    dict for {name cell} $cells {
        set drives 0
        dict for {pin_name direction} [dict get $cell pins] {
            if {$direction eq "output"} {
                if {[dict exists $outputs $name/$pin_name]} {
                    set drives 1
                }
                continue
            }
            if {[dict get $cell flop] && $pin_name in {CLK SE SI}} continue
            if {![dict exists $inputs $name/$pin_name]} {
                error "line [dict get $cell line]: new cell $name leaves its input $pin_name unconnected"
            }
        }
        if {!$drives} {
            error "line [dict get $cell line]: new cell $name drives nothing"
        }
    }

    # Nets of the outputs: a declared net, or one named after the output
    set output_nets [dict create]
    dict for {name net} $nets {
        dict set output_nets [dict get $net driver] $name
    }
    foreach pin [dict keys $outputs] {
        if {![dict exists $output_nets $pin]} {
            set name eco_[string map {/ _} $pin]
            if {[dict exists $nets $name]} {
                error "line [dict get $nets $name line]: new net $name has the name that the stage gives the\
 output $pin"
            }
            dict set output_nets $pin $name
        }
    }

    return [dict create cells $cells nets $nets inputs $inputs moves $moved outputs $outputs \
        output_nets $output_nets first $first]
}

# What each new cell joins, for its place: {new NAME} for another new cell, {net TARGET} for an
# existing net or pin that an input joins (the place of the net's driver), {load INSTANCE/PIN} for an
# existing input that moves onto one of its outputs. A pin counts once for each connection. A flop
# joins its inputs only: it maps by the logic that feeds it, and its output wire, which starts a
# new cycle, takes the distance to its loads. Its loads still count the flop among their joins.
proc eco_change_joins {change} {
    set joins [dict create]
    dict for {name cell} [dict get $change cells] {
        dict set joins $name {}
    }
    dict for {pin entry} [dict get $change inputs] {
        set name [lindex [eco_change_split $pin] 0]
        lassign [dict get $entry source] type target
        switch -- $type {
            existing { dict lappend joins $name [list net $target] }
            new { dict lappend joins $name [list new [lindex [eco_change_split $target] 0]] }
            net {
                set driver [dict get $change nets $target driver]
                dict lappend joins $name [list new [lindex [eco_change_split $driver] 0]]
            }
        }
    }
    dict for {output loads} [dict get $change outputs] {
        set name [lindex [eco_change_split $output] 0]
        set flop [dict get $change cells $name flop]
        foreach load $loads {
            set parts [eco_change_split $load]
            if {[dict exists $change cells [lindex $parts 0]]} {
                if {!$flop} {
                    dict lappend joins $name [list new [lindex $parts 0]]
                }
                # the load, a new cell, joins the flop through its input
            } elseif {!$flop} {
                dict lappend joins $name [list load $load]
            }
        }
    }
    return $joins
}

# Mapping in rounds
# A cell is ready when something that it joins has a known place: an existing placed pin (locate
# returns its point, or "" when it has none) or a new cell mapped already. Each round maps the
# cells that were ready at its start, in the change's order, each at the centre of the points that
# are known when its turn comes. The change's first cells map in rounds of their own before the
# others, so that they take the spares nearest the late nets that they join. choose NAME X Y maps
# a cell and returns its spare's point. Returns {name round x y} for each cell in the order mapped.
proc eco_change_map {change locate choose} {
    set joins [eco_change_joins $change]
    set first [expr {[dict exists $change first] ? [dict get $change first] : {}}]
    set rest {}
    foreach name [dict keys [dict get $change cells]] {
        if {$name ni $first} {
            lappend rest $name
        }
    }
    set placed [dict create]
    set order {}
    set round 0
    # The first cells map in rounds of their own, from existing pins and each other; then the rest.
    foreach group [list $first $rest] {
        eco_change_map_group $group $joins $locate $choose placed order round
    }
    return $order
}

proc eco_change_map_group {names joins locate choose placed_name order_name round_name} {
    upvar 1 $placed_name placed $order_name order $round_name round
    while {[llength $names]} {
        incr round
        set ready {}
        foreach name $names {
            foreach join [dict get $joins $name] {
                lassign $join type target
                if {($type eq "new" && [dict exists $placed $target]) || ($type ne "new" && [{*}$locate $join] ne "")} {
                    lappend ready $name
                    break
                }
            }
        }
        if {![llength $ready]} {
            error "new cells [join $names {, }] join no placed pin, directly or through other new cells"
        }
        foreach name $ready {
            set points {}
            foreach join [dict get $joins $name] {
                lassign $join type target
                if {$type eq "new"} {
                    if {[dict exists $placed $target]} {
                        lappend points [dict get $placed $target]
                    }
                } else {
                    set point [{*}$locate $join]
                    if {$point ne ""} {
                        lappend points $point
                    }
                }
            }
            set sum_x 0.0
            set sum_y 0.0
            foreach point $points {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
            }
            set x [expr {$sum_x / [llength $points]}]
            set y [expr {$sum_y / [llength $points]}]
            dict set placed $name [{*}$choose $name $x $y]
            lappend order [list $name $round $x $y]
        }
        set rest {}
        foreach name $names {
            if {$name ni $ready} {
                lappend rest $name
            }
        }
        set names $rest
    }
}
