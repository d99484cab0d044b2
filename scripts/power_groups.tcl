# Power group and slow-corner leakage of every instance of the final database, for scripts/power_table.py
# usage (flow/power.mk): $(ORFS) run RUN_SCRIPT=scripts/power_groups.tcl HUB_POWER_ODB=6_final.odb \
#     HUB_POWER_ACTIVITY=activity.tcl HUB_POWER_GROUPS=power_groups.tsv

proc hub_fail {message} {
    puts "FAIL power_groups: $message"
    exit 1
}

foreach name {HUB_POWER_ODB HUB_POWER_ACTIVITY HUB_POWER_GROUPS SLOW_LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        hub_fail "$name is not set"
    }
}
foreach name {HUB_POWER_ODB HUB_POWER_ACTIVITY} {
    if {![file exists $::env($name)]} {
        hub_fail "$::env($name) is missing"
    }
}

# Slow corner alone
# The operating point of each library comes from its header, so that the table can show it.
set headers {}
foreach library $::env(SLOW_LIB_FILES) {
    if {![file exists $library]} {
        hub_fail "$library is missing"
    }
    set input [open $library r]
    if {[string match *.gz $library]} {
        zlib push gunzip $input
    }
    set temperature ""
    set voltage ""
    for {set count 0} {$count < 200 && [gets $input line] >= 0} {incr count} {
        regexp {^\s*nom_temperature\s*:\s*([-0-9.]+)} $line -> temperature
        regexp {^\s*nom_voltage\s*:\s*([-0-9.]+)} $line -> voltage
    }
    close $input
    if {$temperature eq "" || $voltage eq ""} {
        hub_fail "$library has no nom_temperature or nom_voltage in its header"
    }
    lappend headers [list $library $temperature $voltage]
    if {[catch {read_liberty $library} message]} {
        hub_fail "$library can't be read: $message"
    }
}

if {[catch {read_db $::env(HUB_POWER_ODB)} message]} {
    hub_fail "$::env(HUB_POWER_ODB) can't be read: $message"
}
set block [ord::get_db_block]

# Workload activity
# The kit's leakage depends on the pin states, so the slow corner is weighted with the same duty
# cycles as the typical one. The file fills ::so::activity and applies it itself.
namespace eval ::so {}
set_cmd_units -time ns -capacitance pF -resistance kOhm
if {[catch {source $::env(HUB_POWER_ACTIVITY)} message]} {
    hub_fail "$::env(HUB_POWER_ACTIVITY) can't be sourced: $message"
}
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
    hub_fail "$::env(HUB_POWER_ACTIVITY) sets no activity"
}

proc hub_register {cell} {
    return [regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $cell]
}

proc hub_buffer {cell} {
    return [regexp {^(BUF|INV|CKINV|HB)} $cell]
}

# Clock ports
# A clock port is one that some register's clock pin reaches through buffers, inverters and clock
# gates, which hub_clock_source in flow/lib.tcl follows.
source [file join [file dirname [info script]] .. flow lib.tcl]
set clock_ports {}
set registers 0
foreach inst [$block getInsts] {
    if {![hub_register [[$inst getMaster] getName]]} continue
    incr registers
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        hub_fail "register [$inst getName] has no clock net"
    }
    set source [hub_clock_source [$clock getNet]]
    if {$source eq ""} {
        hub_fail "register [$inst getName] is clocked from no port"
    }
    if {$source ni $clock_ports} {
        lappend clock_ports $source
    }
}
if {!$registers} {
    hub_fail "$::env(HUB_POWER_ODB) has no registers"
}

# Clock network
# Every buffer or inverter with its input on the network is a clock buffer, the tree's dummy
# loads (clkload*) too, whose output drives nothing. A clock gate starts a branch of its own, and
# each register is counted under the gate above it.
set clock_buffer [dict create]
set gate_of [dict create]
set clock_of [dict create]
set other_loads {}
set queue {}
foreach port $clock_ports {
    lappend queue [list [[$block findBTerm $port] getNet] - $port]
}
array set visited {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gate port
    if {[info exists visited([$net getId])]} continue
    set visited([$net getId]) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set cell [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            dict set clock_of $inst $port
            continue
        }
        if {[string match ICG* $cell] && $pin eq "CLK"} {
            dict set clock_of $inst $port
            set output [$inst findITerm GCLK]
            if {[$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [$inst getName] $port]
            }
            continue
        }
        if {[hub_register $cell] && $pin eq "CLK"} {
            dict set gate_of $inst $gate
            dict set clock_of $inst $port
            continue
        }
        if {[hub_buffer $cell]} {
            dict set clock_buffer $inst 1
            dict set clock_of $inst $port
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] $gate $port]
            }
            continue
        }
        lappend other_loads "[$inst getName]/$pin"
    }
}
if {[dict size $gate_of] != $registers} {
    hub_fail "[expr {$registers - [dict size $gate_of]}] of $registers registers are not reached from the clock ports"
}

proc hub_group {inst} {
    global clock_buffer
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        return physical
    }
    if {[string match ICG* $cell]} {
        return clock_gate
    }
    # Spare islands name their cells spare_<island>_<number>_<kind>.
    if {[string match spare_* [$inst getName]]} {
        return spare
    }
    if {[hub_register $cell]} {
        return register
    }
    if {[dict exists $clock_buffer $inst]} {
        return clock_buffer
    }
    # Hold repair names its cells hold<number> and the hold patch hold_patch<number>.
    if {[regexp {^hold(_patch)?[0-9]+$} [$inst getName]]} {
        return hold_buffer
    }
    return logic
}

# Table
if {[catch {open $::env(HUB_POWER_GROUPS) w} output]} {
    hub_fail "can't write $::env(HUB_POWER_GROUPS): $output"
}
puts $output "# Generated by scripts/power_groups.tcl from [file normalize $::env(HUB_POWER_ODB)]"
foreach header $headers {
    puts $output "# library\t[join $header \t]"
}
puts $output "# clock_ports\t[join $clock_ports \t]"
foreach load $other_loads {
    puts $output "# other_clock_load\t$load"
}
puts $output "instance\tcell\tgroup\tleakage_ss_w\tclock\tgate"
set scene [sta::cmd_scene]
set count 0
set counts [dict create]
foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL"} {
        hub_fail "[get_full_name $inst] is not in the database"
    }
    set group [hub_group $db_inst]
    dict incr counts $group
    if {$group ne "physical" && [$inst liberty_cell] eq "NULL"} {
        hub_fail "[get_full_name $inst] ([get_property $inst ref_name]) has no cell in the slow libraries"
    }
    set clock [expr {[dict exists $clock_of $db_inst] ? [dict get $clock_of $db_inst] : "-"}]
    set gate [expr {[dict exists $gate_of $db_inst] ? [string map {\\ {}} [dict get $gate_of $db_inst]] : "-"}]
    set leakage [lindex [sta::instance_power $inst $scene] 2]
    puts $output [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        $group $leakage $clock $gate] \t]
    incr count
}
close $output
if {$count != [llength [$block getInsts]]} {
    hub_fail "$count leaf instances in the timer, [llength [$block getInsts]] in the database"
}
puts "power_groups: $count instances, clock ports [join $clock_ports {, }], [llength $other_loads] other clock loads"
puts "power_groups: [join [lmap {group number} $counts {list $group $number}] {, }]"
