# Synthesis: the flow's own script, with the register names kept
#
# Two edits are made to the flow's script as it is read. Register arrays are mapped to flip-flops
# word by word before the generic synthesis, because its memory pass otherwise widens a small
# array into one word (a synchronizer's two 5-bit stages became stage_q[0][9:0]), and the
# registers then lose the names that the RTL gives them. Multi-bit nets are split and each
# flip-flop is named after its output before mapping, so every register keeps its RTL name.

set file [open $::env(SCRIPTS_DIR)/synth.tcl]
set script [read $file]
close $file

set edits [list \
    "if { !\$::env(SYNTH_HIERARCHICAL) } \{" \
    "yosys proc\nmemory -nowiden\nif { !\$::env(SYNTH_HIERARCHICAL) } \{" \
    "# Technology mapping of flip-flops" \
    "splitnets\nyosys rename -wire t:*DFF*\n# Technology mapping of flip-flops"]
foreach {from to} $edits {
    if {[string first $from $script] < 0} {
        error "synth.tcl: the flow's script has no line '$from'"
    }
    set script [string map [list $from $to] $script]
}

eval $script
