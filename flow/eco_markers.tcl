# Markers of the detailed router's report (-output_drc), split by whether they touch a change
# eco_markers REPORT NETS INSTANCES returns three lists: the markers whose sources name one of
# NETS or INSTANCES, the other markers, and the nets that those others name. Each marker is
# {type {net ...} {inst ...} layer {x1 y1 x2 y2}} (um). A report that is missing, or a line that does not parse,
# is an error, so that a marker never goes uncounted. Plain Tcl, so that tclsh runs it too.

proc eco_markers {path nets insts} {
    if {![file exists $path]} {
        error "eco_markers: $path is missing"
    }
    set touched_nets [dict create]
    foreach name $nets {
        dict set touched_nets $name 1
    }
    set touched_insts [dict create]
    foreach name $insts {
        dict set touched_insts $name 1
    }
    set input [open $path r]
    set lines [split [read $input] "\n"]
    close $input
    set markers {}
    set marker ""
    set line_number 0
    foreach line $lines {
        incr line_number
        set text [string trim $line]
        if {$text eq ""} continue
        if {[regexp {^violation type: (.+)$} $text -> type]} {
            if {$marker ne ""} {
                error "eco_markers: line $line_number of $path: a marker without its layer"
            }
            set marker [list $type {} {} ""]
        } elseif {[regexp {^srcs:(.*)$} $text -> sources] && $marker ne ""} {
            set marker_nets {}
            set marker_insts {}
            foreach source [split [string trim $sources] " "] {
                if {$source eq ""} continue
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend marker_nets $name
                } elseif {[regexp {^inst:(.+)$} $source -> name]} {
                    lappend marker_insts $name
                } elseif {![regexp {^(obs|iterm|bterm|blockage|pin):} $source]} {
                    error "eco_markers: line $line_number of $path: source '$source' does not parse"
                }
            }
            lset marker 1 $marker_nets
            lset marker 2 $marker_insts
        } elseif {[regexp {^bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)$} $text -> \
                       x1 y1 x2 y2 layer] && $marker ne ""} {
            foreach value [list $x1 $y1 $x2 $y2] {
                if {![string is double -strict $value]} {
                    error "eco_markers: line $line_number of $path: a box that does not parse: $text"
                }
            }
            lset marker 3 $layer
            lappend marker [list $x1 $y1 $x2 $y2]
            lappend markers $marker
            set marker ""
        } elseif {![regexp {^(comment|type|id):} $text]} {
            error "eco_markers: line $line_number of $path does not parse: $text"
        }
    }
    if {$marker ne ""} {
        error "eco_markers: $path ends inside a marker"
    }
    set own {}
    set others {}
    set other_nets [dict create]
    foreach marker $markers {
        lassign $marker type marker_nets marker_insts layer
        set mine 0
        foreach name $marker_nets {
            if {[dict exists $touched_nets $name]} {
                set mine 1
            }
        }
        foreach name $marker_insts {
            if {[dict exists $touched_insts $name]} {
                set mine 1
            }
        }
        if {$mine} {
            lappend own $marker
        } else {
            lappend others $marker
            foreach name $marker_nets {
                dict set other_nets $name 1
            }
        }
    }
    return [list $own $others [dict keys $other_nets]]
}
