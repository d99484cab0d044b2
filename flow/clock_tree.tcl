# Before the clock tree: gate placement, SRAM clock pins and the tree options

source $::env(HUB_FLOW_DIR)/lib.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires
# The tree is routed on M4 to M7. The platform estimates every clock wire at 51 ohm/um, while
# M5 has 19, so the tree would come out deeper and slower than it routes.
set_wire_rc -clock -layer M5

# Clock gates
# Each gate moves to the centroid of the registers that it clocks, so that its subtree starts
# in the middle of its lane or unit rather than where placement left it. The detailed placement
# after the tree legalizes it.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        if {[$iterm getInst] eq $inst} continue
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {!$count} continue
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($sum_x / $count - $width / 2.0)}] [expr {round($sum_y / $count - $height / 2.0)}]
    incr moved
}
puts "Clock tree: $moved clock gates moved to the centroids of their registers"

# SRAM clock pins
# The tree builder would put the seven macros on a macro tree of their own, balanced apart from
# the registers. Their clock pins are cut off here and hung on the register tree after it is
# built (clock_tree_post.tcl). Each pin keeps the name of its net in a property.
set cut 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "clock tree: [$inst getName]/[[$iterm getMTerm] getName] has no clock"
        }
        odb::dbStringProperty_create $inst "hub_clock_[[$iterm getMTerm] getName]" [$net getName]
        $iterm disconnect
        incr cut
    }
}
puts "Clock tree: $cut SRAM clock pins taken off their nets"

# Tree options
# Leaf clusters of at most 30 registers within 28 um. In release 1.0 the tree had clusters of 12
# within 16 um, and its buffers drew a third of the standard cells' power. The larger clusters halve
# the leaves for about 50 ps of clock slew at SS at this stage, against sign-off's 60 ps at TT, since
# registers on branch nets now move to leaf nets after the tree. The dummy loads that balance leaf
# nets are left out: they were 411 cells and changed the skew by under 1 ps.
set ::env(CTS_ARGS) [list \
    -buf_list {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 28 \
    -dont_use_dummy_load \
    -repair_clock_nets]
