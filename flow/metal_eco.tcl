# Metal-only ECO on a released block
# HUB_ECO_PHASE=change maps the change HUB_ECO_CHANGE (its lines: flow/metal_eco_change.tcl) onto
# free spare cells of eco_start.odb, after checking that database against the release's base-layer
# reference HUB_ECO_REFERENCE. HUB_ECO_PHASE=repair puts a spare hold delay cell ahead of each input
# that metal_eco_timing.tcl listed in HUB_ECO_HOLD, on 6_1_fill.odb. Each phase makes all its checks
# before its first edit. Both route the nets that they touched and write 6_1_fill.odb, and both
# fail if any cell was added, removed, moved or resized, or any fill changed.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HUB_FLOW_DIR)/lib.tcl
source $::env(HUB_FLOW_DIR)/metal_eco_change.tcl

proc eco_fail {text} {
    puts "FAIL metal_eco: $text"
    exit 1
}

foreach name {HUB_ECO_PHASE HUB_ECO_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        eco_fail "$name is not set"
    }
}
set phase $::env(HUB_ECO_PHASE)
if {$phase ni {change repair}} {
    eco_fail "unknown phase $phase"
}
set reach [expr {[info exists ::env(HUB_ECO_REACH)] ? $::env(HUB_ECO_REACH) : 50.0}]

if {$phase eq "change"} {
    load_design eco_start.odb eco_start.sdc
} else {
    load_design 6_1_fill.odb 6_1_fill.sdc
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(HUB_ECO_REPORT) [expr {$phase eq "change" ? "w" : "a"}]]
puts $report "# $phase phase"

# Start against the release
# The reference holds the SHA-256 of the released base-layer list and the count of each master.
set start_list $::env(RESULTS_DIR)/eco_${phase}_start_base.tsv
lassign [hub_write_base_layers $start_list] start_sha start_count
if {$phase eq "change"} {
    if {![info exists ::env(HUB_ECO_REFERENCE)] || ![file exists $::env(HUB_ECO_REFERENCE)]} {
        eco_fail "no base-layer reference (HUB_ECO_REFERENCE)"
    }
    set input [open $::env(HUB_ECO_REFERENCE) r]
    set reference_sha ""
    set reference_count ""
    set reference_masters [dict create]
    foreach line [split [read $input] "\n"] {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            sha256 { set reference_sha [lindex $fields 1] }
            instances { set reference_count [lindex $fields 1] }
            master { dict set reference_masters [lindex $fields 1] [lindex $fields 2] }
        }
    }
    close $input
    if {$reference_sha eq "" || $reference_count eq "" || ![dict size $reference_masters]} {
        eco_fail "$::env(HUB_ECO_REFERENCE) does not parse"
    }
    if {$start_sha ne $reference_sha} {
        set masters [dict create]
        foreach inst [$block getInsts] {
            dict incr masters [[$inst getMaster] getName]
        }
        set differences {}
        foreach master [lsort -unique [concat [dict keys $masters] [dict keys $reference_masters]]] {
            set now [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
            set then [expr {[dict exists $reference_masters $master] ? [dict get $reference_masters $master] : 0}]
            if {$now != $then} {
                lappend differences "$master $then -> $now"
            }
        }
        if {![llength $differences]} {
            lappend differences "the same masters, with places, orientations or names that differ"
        }
        eco_fail "the start is not the released base: $start_count instances against $reference_count,\
 [join [lrange $differences 0 9] {; }]"
    }
    puts $report "start: the released base ($start_count instances, sha256 $start_sha)"
}

# Spares
proc eco_island {inst} {
    if {![regexp {^spare_([a-z][0-9]+)_[0-9]+_} [$inst getName] -> island]} {
        return ""
    }
    return $island
}

# True when a net reaches only scan inputs and scan outputs, through a chain's hold buffers
proc eco_scan_only {net} {
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SI"} continue
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [eco_island $inst] eq ""} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL" && [eco_scan_only [$output getNet]]} continue
        }
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            return 0
        }
    }
    return 1
}

proc eco_unused {inst} {
    set island [eco_island $inst]
    set flop [string match SDF* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$flop && [[$iterm getMTerm] getName] in {CLK SE SI}} continue
            if {$net eq "NULL" || ![string match "spare_${island}_*" [$net getName]]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]
            && ![eco_scan_only $net]} {
            return 0
        }
    }
    return 1
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Function of a cell kind: its outputs with their Liberty functions and its inputs. A flop keeps its
# edge and drops scan enable and scan input, which scan_en holds low in functional mode.
proc eco_signature {master_name} {
    set cell [sta::find_liberty_cell $master_name]
    if {$cell eq "NULL" || $cell eq ""} {
        return ""
    }
    set sequential [regexp {^S?DFF?([HL])} $master_name -> edge]
    set parts [expr {$sequential ? [list edge=$edge] : {}}]
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} continue
        set name [$port bus_name]
        if {$sequential && $name in {SE SI IQN IQNN}} continue
        set function [$port function]
        lappend parts [expr {$function eq "" ? $name : "$name=$function"}]
    }
    $ports finish
    return [lsort $parts]
}

set spares {}
foreach inst [$block getInsts] {
    if {[eco_island $inst] ne ""} {
        lappend spares $inst
    }
}
if {![llength $spares]} {
    eco_fail "the database holds no spare cell"
}
set spare_signatures [dict create]
foreach inst $spares {
    set master [[$inst getMaster] getName]
    if {![dict exists $spare_signatures $master]} {
        dict set spare_signatures $master [eco_signature $master]
    }
}
set used [dict create]
foreach inst $spares {
    if {![eco_unused $inst]} {
        dict set used [$inst getName] 1
    }
}

# Spares that a change leaves aside
# A spare whose pins the router can't reach without a marker, beside the wires that it keeps, is
# named in the change's avoid list, and the change maps onto other spares.
if {$phase eq "change" && [info exists ::env(HUB_ECO_AVOID)] && $::env(HUB_ECO_AVOID) ne ""} {
    if {![file exists $::env(HUB_ECO_AVOID)]} {
        eco_fail "the avoid list $::env(HUB_ECO_AVOID) is missing"
    }
    set input [open $::env(HUB_ECO_AVOID) r]
    foreach line [split [read $input] "\n"] {
        set name [string trim [regsub {#.*$} $line ""]]
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [eco_island $inst] eq ""} {
            eco_fail "the avoid list names $name, which is no spare"
        }
        dict set used $name 1
        puts $report "avoided: $name"
    }
    close $input
}

# Nets that lose their wires before the first route, and cut keep-outs for the router
# HUB_ECO_REROUTE names pins, one a line, whose nets lose their wires ahead of the first detailed
# route: a pin at which the router stopped with DRT-1231 in an earlier run of the same base, so
# that the restart that the stop costs (a whole-block route) is spent once. HUB_ECO_KEEPOUT holds
# lines "LAYER X1 Y1 X2 Y2" in um: temporary obstructions on a cut layer where the router left a
# cut marker on the change's nets in an earlier run. They stand during detailed routing only and
# are removed before the database is written. Both files are optional; a line that names no pin,
# or no cut layer, fails the stage.
set reroute_pins {}
set keepouts {}
if {$phase eq "change" && [info exists ::env(HUB_ECO_REROUTE)] && $::env(HUB_ECO_REROUTE) ne ""} {
    if {![file exists $::env(HUB_ECO_REROUTE)]} {
        eco_fail "the reroute list $::env(HUB_ECO_REROUTE) is missing"
    }
    set input [open $::env(HUB_ECO_REROUTE) r]
    foreach line [split [read $input] "\n"] {
        set name [string trim [regsub {#.*$} $line ""]]
        if {$name eq ""} continue
        lappend reroute_pins $name
    }
    close $input
}
if {$phase eq "change" && [info exists ::env(HUB_ECO_KEEPOUT)] && $::env(HUB_ECO_KEEPOUT) ne ""} {
    if {![file exists $::env(HUB_ECO_KEEPOUT)]} {
        eco_fail "the keep-out list $::env(HUB_ECO_KEEPOUT) is missing"
    }
    set input [open $::env(HUB_ECO_KEEPOUT) r]
    foreach line [split [read $input] "\n"] {
        set text [string trim [regsub {#.*$} $line ""]]
        if {$text eq ""} continue
        if {[llength $text] != 5 || ![string is double -strict [lindex $text 1]] \
            || ![string is double -strict [lindex $text 2]] || ![string is double -strict [lindex $text 3]] \
            || ![string is double -strict [lindex $text 4]]} {
            eco_fail "the keep-out list has a line that does not parse: $text"
        }
        set layer [[ord::get_db_tech] findLayer [lindex $text 0]]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
            eco_fail "the keep-out list names [lindex $text 0], which is no cut layer"
        }
        lappend keepouts $text
    }
    close $input
}

# Spare masters with the function of a cell kind
proc eco_masters_like {kind} {
    set signature [eco_signature $kind]
    set masters {}
    dict for {master spare_signature} $::spare_signatures {
        if {$signature ne "" && $spare_signature eq $signature} {
            lappend masters $master
        }
    }
    return $masters
}

# Nearest free spare of the given masters (and domain, for a flop) within reach of a point
# Returns {spare distance}, and raises an error when no island holds one within reach. The caller
# marks the spare as used.
proc eco_choose {masters domain x y what} {
    global spares used reach dbu
    set best ""
    set best_distance inf
    set kinds 0
    foreach inst $spares {
        if {[[$inst getMaster] getName] ni $masters} continue
        incr kinds
        if {[dict exists $used [$inst getName]]} continue
        if {$domain ne "" && [hub_clock_source [[$inst findITerm CLK] getNet]] ne $domain} continue
        lassign [eco_centre $inst] spare_x spare_y
        set distance [expr {hypot($spare_x - $x, $spare_y - $y) / $dbu}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {!$kinds} {
        error "$what needs a cell kind that no island holds, which only a base-layer change can add"
    }
    if {$best eq "" || $best_distance > $reach} {
        error [format "%s needs more spares of its kind%s than the region within %.0f um of %.1f %.1f holds" \
            $what [expr {$domain eq "" ? "" : " on $domain"}] $reach [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    return [list $best $best_distance]
}

proc eco_pin {text} {
    set block [ord::get_db_block]
    set slash [string last / $text]
    if {$slash < 0} {
        return NULL
    }
    set inst [$block findInst [string range $text 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $text [expr {$slash + 1}] end]]
}

# Name of a pin's driver as the change and the hold list write it: INSTANCE/PIN, or a port's name
proc eco_pin_name {object} {
    if {[string match *dbBTerm $object]} {
        return [$object getName]
    }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

set touched [dict create]
proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# Reconnects an input pin, releasing it from its tie
proc eco_connect {iterm net} {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
        }
        eco_touch $old
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
}

# A new net, whose name must be free
proc eco_new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        eco_fail "net $name exists already"
    }
    return [odb::dbNet_create $block $name]
}

# Database answers for the change's checks (flow/metal_eco_change.tcl)
proc eco_lookup {what name} {
    set block [ord::get_db_block]
    switch -- $what {
        pins {
            set pins [dict create]
            set master [[ord::get_db] findMaster $name]
            if {$master ne "NULL"} {
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    dict set pins [$mterm getName] [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
                }
            }
            return $pins
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                return ""
            }
            set driver [hub_driver $net]
            return [expr {$driver eq "NULL" ? "-" : [eco_pin_name $driver]}]
        }
        pin {
            set iterm [eco_pin $name]
            if {$iterm eq "NULL"} {
                return ""
            }
            set direction [expr {[$iterm isInputSignal] ? "input" : ([$iterm isOutputSignal] ? "output" : "other")}]
            set net [$iterm getNet]
            return [list $direction [expr {$net eq "NULL" ? "" : [$net getName]}]]
        }
        inst {
            return [expr {[$block findInst $name] ne "NULL"}]
        }
    }
}

# Place of what a new cell joins: an existing net at its placed driver, a moved load at its cell
proc eco_locate {join} {
    lassign $join type target
    if {$type eq "net"} {
        set net [[ord::get_db_block] findNet $target]
        if {$net eq "NULL"} {
            set net [[eco_pin $target] getNet]
        }
        set driver [hub_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
            return ""
        }
        set inst [$driver getInst]
    } else {
        set inst [[eco_pin $target] getInst]
    }
    return [expr {[$inst isPlaced] ? [eco_centre $inst] : ""}]
}

proc eco_map_cell {name x y} {
    global change mapped spare_of used
    set cell [dict get $change cells $name]
    set kind [dict get $cell kind]
    lassign [eco_choose [eco_masters_like $kind] [dict get $cell domain] $x $y "new cell $name ($kind)"] \
        spare distance
    dict set used [$spare getName] 1
    dict set spare_of $name $spare
    lappend mapped [list $name $kind $spare $distance]
    return [eco_centre $spare]
}

set mapped {}
if {$phase eq "change"} {
    # Change
    if {![info exists ::env(HUB_ECO_CHANGE)] || ![file exists $::env(HUB_ECO_CHANGE)]} {
        eco_fail "no change (HUB_ECO_CHANGE)"
    }
    if {[catch {eco_change_read $::env(HUB_ECO_CHANGE) eco_lookup} change]} {
        eco_fail $change
    }

    # Mapping
    # In rounds, so that a new cell maps after the cells that it joins (flow/metal_eco_change.tcl).
    set spare_of [dict create]
    if {[catch {eco_change_map $change eco_locate eco_map_cell} order]} {
        eco_fail $order
    }
    foreach entry $order spare_entry $mapped {
        lassign $entry name round
        lassign $spare_entry - kind spare distance
        lassign [eco_centre $spare] spare_x spare_y
        puts $report [format "mapped: %s (%s) on %s (%s) at %.1f %.1f um, %.1f um from its pins, round %d" $name \
            $kind [$spare getName] [[$spare getMaster] getName] [expr {$spare_x / $dbu}] [expr {$spare_y / $dbu}] \
            $distance $round]
    }

    # Nets of the new outputs
    # A spare flop's output carries its scan chain already, so its loads join that net.
    set output_nets [dict create]
    dict for {pin name} [dict get $change output_nets] {
        lassign [eco_change_split $pin] cell_name pin_name
        set spare [dict get $spare_of $cell_name]
        set net [[$spare findITerm $pin_name] getNet]
        if {$net ne "NULL"} {
            dict set output_nets $pin [list existing $net]
            puts $report "net: $pin drives [$net getName], the scan net of [$spare getName], in place of $name"
        } elseif {[$block findNet $name] ne "NULL"} {
            eco_fail "the output $pin needs the net $name, which exists already"
        } else {
            dict set output_nets $pin [list new $name]
        }
    }

    # Existing nets that new inputs join, read before any pin moves
    set input_nets [dict create]
    dict for {pin entry} [dict get $change inputs] {
        lassign [dict get $entry source] type target
        if {$type ne "existing"} continue
        set net [$block findNet $target]
        if {$net eq "NULL"} {
            set net [[eco_pin $target] getNet]
        }
        dict set input_nets $pin $net
    }
} else {
    # Hold list
    # metal_eco_timing.tcl writes, for each input under the margin at FF, its hold slack at FF and
    # setup slack at SS, each delay kind's delay at SS ahead of it, and the inputs on its short path
    # with their setup slack at SS, from the input backwards.
    if {![info exists ::env(HUB_ECO_HOLD)] || ![file exists $::env(HUB_ECO_HOLD)]} {
        eco_fail "no hold list (HUB_ECO_HOLD)"
    }
    set input [open $::env(HUB_ECO_HOLD) r]
    set holds [dict create]
    set line_number 0
    foreach line [split [read $input] "\n"] {
        incr line_number
        if {[string trim $line] eq "" || [string match #* $line]} continue
        set fields [split $line "\t"]
        set pin [lindex $fields 1]
        switch -- [lindex $fields 0]/[llength $fields] {
            hold/4 {
                if {[dict exists $holds $pin]} {
                    eco_fail "hold list line $line_number: $pin is listed twice"
                }
                dict set holds $pin [dict create hold [lindex $fields 2] setup [lindex $fields 3] delays {} \
                    branches {}]
            }
            delay/4 - branch/5 {
                if {![dict exists $holds $pin]} {
                    eco_fail "hold list line $line_number: $pin has no hold line before it"
                }
                if {[lindex $fields 0] eq "delay"} {
                    dict set holds $pin delays [lindex $fields 2] [lindex $fields 3]
                } else {
                    dict set holds $pin branches [concat [dict get $holds $pin branches] [list [lrange $fields 2 4]]]
                }
            }
            default {
                eco_fail "hold list line $line_number does not parse: $line"
            }
        }
    }
    close $input

    # Hold repair
    # Delay cells by master, slowest first. One goes ahead of the input where the input's setup
    # slack at SS affords its delay, or else ahead of the nearest input on the short path that
    # affords it, on a new net from that input's driver, so that the pin's longer paths keep
    # their time. The wire out to the spare costs 1.1 ps for each micron at SS on top, the x1
    # driver's figure of the spares' timing reserve (0.173 fF/um at 6.4 ps/fF).
    set delay_kinds {HB3xp67 HB1xp67 BUFx2}
    set wire_cost 1.1
    set plans {}
    set delayed_loads [dict create]
    dict for {pin entry} $holds {
        set iterm [eco_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
            eco_fail "hold list: no connected input $pin"
        }
        set places [list [list $pin "" [dict get $entry setup]]]
        foreach branch [dict get $entry branches] {
            lassign $branch driver load setup
            set load_iterm [eco_pin $load]
            if {$load_iterm eq "NULL" || [$load_iterm getNet] eq "NULL"} {
                eco_fail "hold list: the branch input $load of $pin is no connected pin"
            }
            set found [hub_driver [$load_iterm getNet]]
            if {$found eq "NULL" || [eco_pin_name $found] ne $driver} {
                eco_fail "hold list: $driver no longer drives the branch input $load of $pin"
            }
            lappend places [list $load $driver $setup]
        }
        set choice ""
        foreach kind $delay_kinds {
            set masters [lsort [lsearch -all -inline -glob [dict keys $spare_signatures] ${kind}_ASAP7_75t_*]]
            if {![dict exists $entry delays $kind]} {
                eco_fail "hold list: no delay of $kind at SS ahead of $pin"
            }
            set delay [dict get $entry delays $kind]
            foreach place $places {
                lassign $place load driver setup
                if {[dict exists $delayed_loads $load]} {
                    set choice [list $load $driver $setup "" 0.0 0.0]
                    break
                }
                lassign [eco_centre [[eco_pin $load] getInst]] x y
                if {[catch {eco_choose $masters "" $x $y "hold delay at $load"} found]} continue
                lassign $found spare distance
                set cost [expr {$delay + $wire_cost * $distance}]
                if {$setup eq "inf" || $setup >= $cost} {
                    set choice [list $load $driver $setup $spare $distance $cost]
                    break
                }
            }
            if {$choice ne ""} break
        }
        if {$choice eq ""} {
            eco_fail [format "hold at %s (%.1f ps at FF): no free delay cell within reach whose delay at SS its\
 setup slack (%s ps), or a branch's on its short path, affords" $pin [dict get $entry hold] [dict get $entry setup]]
        }
        lassign $choice load driver setup spare distance cost
        if {$spare eq ""} {
            puts $report "hold: $pin shares the delay ahead of $load"
            continue
        }
        dict set used [$spare getName] 1
        dict set delayed_loads $load 1
        lappend plans [list $pin {*}$choice]
        set where [expr {$driver eq "" ? "ahead of the input" : "on the branch from $driver to $load"}]
        puts $report [format "hold: %s (%.1f ps at FF, setup %s ps at SS) behind %s (%s), %.1f um away, %s\
 (setup %s ps at SS against %.1f ps)" $pin [dict get $entry hold] [dict get $entry setup] [$spare getName] \
            [[$spare getMaster] getName] $distance $where $setup $cost]
    }
}

# The plan stays in the report when the route stops.
flush $report

# The fill cells come out for the router, which never saw them in the flow, and go back
# afterwards as they were: each with its name, master, place, orientation and status. Placing
# fill again by filler_placement gave the same sites the RVT flavour where the release has LVT.
# The global router follows the edits from here on, so that it routes each net whose pins change
# again.
set fill_before [dict create]
foreach inst [$block getInsts] {
    dict set fill_before [$inst getName] 1
}
remove_fillers
foreach inst [$block getInsts] {
    dict unset fill_before [$inst getName]
}
set fill_count [dict size $fill_before]
set start_input [open $start_list r]
set fills {}
foreach line [split [read $start_input] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] == 6 && [dict exists $fill_before [lindex $fields 0]]} {
        lappend fills $fields
    }
}
close $start_input
if {[llength $fills] != $fill_count} {
    eco_fail "$fill_count fill cells came out, but the base-layer list holds [llength $fills] of them"
}
source $::env(HUB_FLOW_DIR)/global_route.tcl
global_route -start_incremental


if {$phase eq "change"} {
    # Rewiring
    foreach entry $mapped {
        set spare [lindex $entry 2]
        if {[$spare isDoNotTouch]} {
            $spare setDoNotTouch 0
        }
    }
    set nets [dict create]
    dict for {pin entry} $output_nets {
        lassign $entry type net
        if {$type eq "new"} {
            lassign [eco_change_split $pin] cell_name pin_name
            set net [eco_new_net $net]
            [[dict get $spare_of $cell_name] findITerm $pin_name] connect $net
            eco_touch $net
        }
        dict set nets $pin $net
    }
    dict for {pin entry} [dict get $change inputs] {
        lassign [eco_change_split $pin] cell_name pin_name
        lassign [dict get $entry source] type target
        switch -- $type {
            existing { set net [dict get $input_nets $pin] }
            new { set net [dict get $nets $target] }
            net { set net [dict get $nets [dict get $change nets $target driver]] }
        }
        eco_connect [[dict get $spare_of $cell_name] findITerm $pin_name] $net
    }
    dict for {load entry} [dict get $change moves] {
        lassign [dict get $entry source] type target
        if {$type eq "net"} {
            set target [dict get $change nets $target driver]
        }
        eco_connect [eco_pin $load] [dict get $nets $target]
    }
    dict for {name net} [dict get $change nets] {
        set output [dict get $nets [dict get $net driver]]
        puts $report "net: $name ([$output getName]) from [dict get $net driver] to [join [dict get $net loads] {, }]"
    }
} else {
    # Delay cells
    set number 0
    foreach plan $plans {
        lassign $plan pin load driver setup spare distance cost
        set load_iterm [eco_pin $load]
        eco_connect [$spare findITerm A] [$load_iterm getNet]
        while {[$block findNet eco_hold_[incr number]] ne "NULL"} {}
        set delayed [eco_new_net eco_hold_$number]
        [$spare findITerm Y] connect $delayed
        eco_connect $load_iterm $delayed
        lappend mapped [list hold$number [[$spare getMaster] getName] $spare $distance]
    }
}

# Preview (HUB_ECO_PREVIEW=1): the mapping and, with placement parasitics for every net, the
# setup paths at SS into the inputs of the new cells' loads and the new flops; then the stage stops
# without routing or writing a database. For judging a mapping before its route.
if {$phase eq "change" && [info exists ::env(HUB_ECO_PREVIEW)] && $::env(HUB_ECO_PREVIEW) eq "1"} {
    estimate_parasitics -placement
    set corner slow
    set endpoints {}
    foreach entry $mapped {
        set spare [lindex $entry 2]
        if {[$spare findITerm D] ne "NULL"} {
            lappend endpoints [$spare getName]/D
        }
    }
    dict for {load entry} [dict get $change moves] {
        lappend endpoints $load
    }
    puts $report "preview: setup at SS with placement parasitics, into [llength $endpoints] pins"
    set worst ""
    set worst_slack inf
    foreach pin $endpoints {
        set paths [find_timing_paths -to [get_pins $pin] -path_delay max -corner $corner]
        foreach path $paths {
            set slack [get_property $path slack]
            puts $report [format "preview: %-50s slack %8.1f ps from %s" $pin $slack \
                [get_full_name [get_property $path startpoint]]]
            if {$slack < $worst_slack} {
                set worst $pin
                set worst_slack $slack
            }
        }
    }
    puts $report "preview: worst path"
    close $report
    if {$worst ne ""} {
        report_checks -to [get_pins $worst] -path_delay max -corner $corner -format full_clock_expanded \
            -fields {fanout cap slew} -digits 1 >> $::env(HUB_ECO_REPORT)
    }
    set report [open $::env(HUB_ECO_REPORT) a]
    close $report
    puts [exec cat $::env(HUB_ECO_REPORT)]
    puts "metal_eco: preview done, no route and no database"
    exit 0
}

# Routing
# Only the touched nets lose their wires; the global router routes them again.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach pin_text $reroute_pins {
    set iterm [eco_pin $pin_text]
    if {$iterm eq "NULL"} {
        set iterm [eco_pin [string map {[ \\[ ] \\]} $pin_text]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco_fail "the reroute list names $pin_text, which is no connected pin here"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    eco_touch $net
    puts $report "reroute list: $pin_text, so net [$net getName] loses its wires before the first route"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_${phase}_congestion.rpt
# Keep-outs: temporary obstructions, removed before the database is written
set keepout_objects {}
proc eco_keepout {layer_name x1 y1 x2 y2 why} {
    global keepout_objects report dbu
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lappend keepout_objects [odb::dbObstruction_create [ord::get_db_block] $layer \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    puts $report [format "keep-out: %s %.3f %.3f %.3f %.3f um during detailed routing (%s)" $layer_name $x1 $y1 $x2 $y2 $why]
}
foreach line $keepouts {
    eco_keepout {*}$line "keep-out list"
}
# On a routed block the router can stop with DRT-1231 at a pin of a net that the change did not
# touch, whose kept wires leave the pin without an access point. That net then loses its wires
# too and the route runs again, up to six routes in all; any other stop fails the stage.
set attempt 0
proc eco_detailed_route {} {
    global attempt report phase
    while {1} {
        incr attempt
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_${phase}_drc.rpt \
            -droute_end_iter 64 -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} break
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_text]} {
            eco_fail "detailed_route stopped: $message"
        }
        if {$attempt >= 6} {
            eco_fail "detailed_route stopped with DRT-1231 in $attempt attempts, the last at $pin_text"
        }
        set iterm [eco_pin $pin_text]
        if {$iterm eq "NULL"} {
            set iterm [eco_pin [string map {\\ ""} $pin_text]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            eco_fail "detailed_route stopped with DRT-1231 at $pin_text, a pin that names no net here"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        eco_touch $net
        puts $report "detailed route, attempt $attempt: DRT-1231 at $pin_text, so net [$net getName] loses its wires too"
        puts "metal_eco: attempt $attempt stopped with DRT-1231 at $pin_text; net [$net getName] loses its wires"
    }
}
eco_detailed_route

# Markers that the router leaves
# On a reloaded routed block the router keeps the wires of every untouched net and marks spacing
# that it can't mend there. A marker on a touched net or on a used spare sends every net that it
# names back to the router without its wires, untouched ones too, at most twice; markers that stay
# as they were, or any after the second round, fail the stage. The others are counted and left to sign-off's DRC on the GDS, which judges the
# kit's rules.
source $::env(HUB_FLOW_DIR)/eco_markers.tcl
set spare_names {}
foreach entry $mapped {
    lappend spare_names [[lindex $entry 2] getName]
}
for {set marker_round 0} {1} {incr marker_round} {
    if {[catch {eco_markers $::env(REPORTS_DIR)/eco_${phase}_drc.rpt [dict keys $touched] $spare_names} markers]} {
        eco_fail $markers
    }
    lassign $markers own_markers other_markers other_nets
    if {![llength $own_markers]} break
    if {$marker_round >= 2 || ($marker_round > 0 && $own_markers eq $last_markers)} {
        eco_fail "the router left [llength $own_markers] markers on the change's nets or spares after\
 $marker_round rounds: [lrange $own_markers 0 4]"
    }
    set last_markers $own_markers
    set rerouted {}
    foreach marker $own_markers {
        # A cut marker also gets a keep-out 0.1 um round its box, so that the next route puts
        # the via elsewhere.
        lassign $marker type names insts layer box
        set layer_object [[ord::get_db_tech] findLayer $layer]
        if {$layer_object ne "NULL" && [$layer_object getType] eq "CUT" && [llength $box] == 4} {
            lassign $box x1 y1 x2 y2
            eco_keepout $layer [expr {$x1 - 0.1}] [expr {$y1 - 0.1}] [expr {$x2 + 0.1}] [expr {$y2 + 0.1}] \
                "marker round [expr {$marker_round + 1}], $type on [join $names {, }]"
        }
        foreach name [lindex $marker 1] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || $name in $rerouted} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            eco_touch $net
            lappend rerouted $name
        }
    }
    if {![llength $rerouted]} {
        eco_fail "the router left [llength $own_markers] markers on the change's spares that name no net:\
 [lrange $own_markers 0 4]"
    }
    puts $report "markers, round [expr {$marker_round + 1}]: [llength $own_markers] on the change's nets or\
 spares, so [join $rerouted {, }] lose their wires and are routed again"
    puts "metal_eco: [llength $own_markers] markers on the change; [llength $rerouted] nets routed again"
    eco_detailed_route
}
puts $report "detailed route: $attempt attempt(s)"
set ndr_markers 0
foreach marker $other_markers {
    foreach name [lindex $marker 1] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
            incr ndr_markers
            break
        }
    }
}
puts $report "router markers: [llength $own_markers] on the change's nets and spares,\
 [llength $other_markers] on [llength $other_nets] untouched nets ($ndr_markers of them on a net with a\
 non-default rule), left to sign-off's DRC"

foreach object $keepout_objects {
    odb::dbObstruction_destroy $object
}
if {[llength $keepout_objects]} {
    puts $report "keep-outs: [llength $keepout_objects] removed after routing"
}

# Fill back as it was
foreach fields $fills {
    lassign $fields name master_name x y orient status
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        eco_fail "fill master $master_name is missing"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
global_connect
puts $report "fill: $fill_count cells back as they were"

# Base layers after the change
set end_list $::env(RESULTS_DIR)/eco_${phase}_end_base.tsv
lassign [hub_write_base_layers $end_list] end_sha end_count
if {$end_sha ne $start_sha} {
    set difference [exec sh -c "diff $start_list $end_list | head -10 || true"]
    eco_fail "the base layers changed ($start_count instances before, $end_count after): $difference"
}
puts $report "base layers unchanged: $end_count instances, sha256 $end_sha"
puts $report "nets rerouted: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $report "  net $name"
}
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
if {$phase eq "change"} {
    file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
puts [exec cat $::env(HUB_ECO_REPORT)]
puts "metal_eco: $phase phase done, [llength $mapped] spares used, [dict size $touched] nets rerouted"
