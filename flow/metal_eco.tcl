# Metal-only ECO on a released block
# HUB_ECO_PHASE=change maps the netlist patch HUB_ECO_CHANGE onto free spare cells of eco_start.odb,
# after checking that database against the release's base-layer reference HUB_ECO_REFERENCE.
# HUB_ECO_PHASE=repair puts a spare hold delay cell ahead of each input pin listed in
# HUB_ECO_HOLD, on 6_1_fill.odb. Both phases route the nets that they touched and write
# 6_1_fill.odb, and both fail if any cell was added, removed, moved or resized, or any fill changed.
#
# Patch lines, one operation each ('#' starts a comment):
#   cell NAME KIND [DOMAIN]   a new cell of the kit's cell KIND, a flop with its clock domain
#   connect NAME/PIN TARGET   an input of a new cell onto a net, named or as INSTANCE/PIN
#   move INSTANCE/PIN NAME/PIN   an existing input onto the net of a new cell's output

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HUB_FLOW_DIR)/lib.tcl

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

# Nearest free spare of a function (and domain, for a flop) within reach of a point
proc eco_choose {signature domain x y what} {
    global spares spare_signatures used reach dbu
    set best ""
    set best_distance inf
    set kinds 0
    foreach inst $spares {
        set master [[$inst getMaster] getName]
        if {[dict get $spare_signatures $master] ne $signature} continue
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
        eco_fail "$what needs a cell kind that no island holds, which only a base-layer change can add"
    }
    if {$best eq "" || $best_distance > $reach} {
        eco_fail [format "%s needs more spares of its kind%s than the region within %.0f um of %.1f %.1f holds" \
            $what [expr {$domain eq "" ? "" : " on $domain"}] $reach [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    dict set used [$best getName] 1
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

set mapped {}
if {$phase eq "change"} {
    # Patch
    if {![info exists ::env(HUB_ECO_CHANGE)] || ![file exists $::env(HUB_ECO_CHANGE)]} {
        eco_fail "no change (HUB_ECO_CHANGE)"
    }
    set input [open $::env(HUB_ECO_CHANGE) r]
    set cells [dict create]
    set connects {}
    set moves {}
    set line_number 0
    foreach line [split [read $input] "\n"] {
        incr line_number
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} continue
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            cell {
                if {[llength $words] ni {3 4}} {
                    eco_fail "line $line_number of the change does not parse: $line"
                }
                lassign $words - name kind domain
                if {[$db findMaster $kind] eq "NULL"} {
                    eco_fail "line $line_number: $kind is no cell of the kit"
                }
                dict set cells $name [list $kind $domain]
            }
            connect {
                if {[llength $words] != 3} {
                    eco_fail "line $line_number of the change does not parse: $line"
                }
                lappend connects [lrange $words 1 2]
            }
            move {
                if {[llength $words] != 3} {
                    eco_fail "line $line_number of the change does not parse: $line"
                }
                lappend moves [lrange $words 1 2]
            }
            resize - add - remove - place - swap {
                eco_fail "line $line_number asks for '[lindex $words 0]', which changes the base layers"
            }
            default {
                eco_fail "line $line_number of the change does not parse: $line"
            }
        }
    }
    close $input
    if {![dict size $cells]} {
        eco_fail "the change adds no cell"
    }

    # Nets that each new cell's pins join, and the point that they centre on
    set targets [dict create]
    foreach entry $connects {
        lassign $entry pin target
        lassign [split $pin /] name pin_name
        if {![dict exists $cells $name]} {
            eco_fail "connect names no new cell: $pin"
        }
        set net [$block findNet $target]
        if {$net eq "NULL"} {
            set iterm [eco_pin $target]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                eco_fail "connect target $target is neither a net nor a connected pin"
            }
            set net [$iterm getNet]
        }
        dict lappend targets $name [list $pin_name $net]
    }
    set loads [dict create]
    foreach entry $moves {
        lassign $entry load source
        set iterm [eco_pin $load]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            eco_fail "move names no input pin: $load"
        }
        lassign [split $source /] name pin_name
        if {![dict exists $cells $name]} {
            eco_fail "move names no new cell: $source"
        }
        dict lappend loads $name [list $iterm $pin_name]
    }

    # Mapping
    # Each new cell takes the nearest free spare of its function to the pins that it joins. Every
    # input but a flop's clock and scan pins must be connected, so that no spare input stays tied.
    dict for {name fields} $cells {
        lassign $fields kind domain
        set signature [eco_signature $kind]
        set sequential [regexp {^S?DFF?[HL]} $kind]
        if {$sequential && $domain ni {clk_core clk_reg}} {
            eco_fail "new flop $name names no clock domain (clk_core or clk_reg)"
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        set points {}
        if {[dict exists $targets $name]} {
            foreach entry [dict get $targets $name] {
                set driver [hub_driver [lindex $entry 1]]
                if {$driver ne "NULL" && [string match *dbITerm $driver]} {
                    lappend points [eco_centre [$driver getInst]]
                }
            }
        }
        if {[dict exists $loads $name]} {
            foreach entry [dict get $loads $name] {
                lappend points [eco_centre [[lindex $entry 0] getInst]]
            }
        }
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            incr count
        }
        if {!$count} {
            eco_fail "new cell $name joins no placed pin"
        }
        lassign [eco_choose $signature [expr {$sequential ? $domain : ""}] [expr {$sum_x / $count}] \
            [expr {$sum_y / $count}] "new cell $name ($kind)"] spare distance
        lappend mapped [list $name $kind $spare $distance]
        set connected {}
        if {[dict exists $targets $name]} {
            foreach entry [dict get $targets $name] {
                lappend connected [lindex $entry 0]
            }
        }
        foreach iterm [$spare getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$sequential && $pin in {CLK SE SI}} continue
            if {$pin ni $connected} {
                eco_fail "new cell $name leaves its input $pin unconnected"
            }
        }
    }

    # Rewiring
    foreach entry $mapped {
        lassign $entry name kind spare distance
        if {[dict exists $targets $name]} {
            foreach target [dict get $targets $name] {
                lassign $target pin_name net
                set iterm [$spare findITerm $pin_name]
                if {$iterm eq "NULL"} {
                    eco_fail "spare [$spare getName] has no pin $pin_name"
                }
                eco_connect $iterm $net
            }
        }
        if {[dict exists $loads $name]} {
            foreach load [dict get $loads $name] {
                lassign $load iterm pin_name
                set output [$spare findITerm $pin_name]
                if {$output eq "NULL" || ![$output isOutputSignal]} {
                    eco_fail "spare [$spare getName] has no output $pin_name"
                }
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block eco_${name}_$pin_name]
                    $output connect $net
                }
                eco_connect $iterm $net
            }
        }
        if {[$spare isDoNotTouch]} {
            $spare setDoNotTouch 0
        }
        lassign [eco_centre $spare] spare_x spare_y
        puts $report [format "mapped: %s (%s) on %s (%s) at %.1f %.1f um, %.1f um from its pins" $name $kind \
            [$spare getName] [[$spare getMaster] getName] [expr {$spare_x / $dbu}] [expr {$spare_y / $dbu}] $distance]
    }
} else {
    # Hold repair
    # Each listed input takes the nearest free hold delay cell, the slower kind first.
    if {![info exists ::env(HUB_ECO_HOLD)] || ![file exists $::env(HUB_ECO_HOLD)]} {
        eco_fail "no hold list (HUB_ECO_HOLD)"
    }
    set input [open $::env(HUB_ECO_HOLD) r]
    set pins [regexp -all -inline {\S+} [read $input]]
    close $input
    set number 0
    foreach text $pins {
        set iterm [eco_pin $text]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            eco_fail "hold list: no connected pin $text"
        }
        lassign [eco_centre [$iterm getInst]] x y
        set spare ""
        foreach kind {HB3xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L} {
            if {[catch {eco_choose [eco_signature $kind] "" $x $y "hold delay at $text"} choice]} continue
            lassign $choice spare distance
            break
        }
        if {$spare eq ""} {
            eco_fail "hold delay at $text needs a spare delay cell that no island within reach holds"
        }
        set net [$iterm getNet]
        eco_connect [$spare findITerm A] $net
        set delayed [odb::dbNet_create $block eco_hold_[incr number]]
        [$spare findITerm Y] connect $delayed
        eco_connect $iterm $delayed
        $spare setDoNotTouch 0
        lappend mapped [list hold$number [[$spare getMaster] getName] $spare $distance]
        puts $report [format "hold: %s behind %s, %.1f um away" $text [$spare getName] $distance]
    }
}

# Routing
# Only the touched nets lose their wires; the global router routes them again.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_${phase}_congestion.rpt
# On a routed block the router can stop with DRT-1231 at a pin of a net that the change did not
# touch, whose kept wires leave the pin without an access point. That net then loses its wires
# too and the route runs again, at most four times; any other stop fails the stage.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_${phase}_drc.rpt \
        -droute_end_iter 64 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_text]} {
        eco_fail "detailed_route stopped: $message"
    }
    if {$attempt >= 4} {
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
puts $report "detailed route: [expr {$attempt}] attempt(s)"

# Markers that the router leaves
# On a reloaded routed block the router keeps the wires of every untouched net and marks spacing
# that it can't mend there. A marker on a touched net or on a used spare fails the stage; the
# others are counted and left to sign-off's DRC on the GDS, which judges the kit's rules.
source $::env(HUB_FLOW_DIR)/eco_markers.tcl
set spare_names {}
foreach entry $mapped {
    lappend spare_names [[lindex $entry 2] getName]
}
if {[catch {eco_markers $::env(REPORTS_DIR)/eco_${phase}_drc.rpt [dict keys $touched] $spare_names} markers]} {
    eco_fail $markers
}
lassign $markers own_markers other_markers other_nets
if {[llength $own_markers]} {
    eco_fail "the router left [llength $own_markers] markers on the change's nets or spares: [lrange $own_markers 0 4]"
}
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
