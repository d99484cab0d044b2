# Timing view and parasitics of the final block at one corner, in a session of its own
# HUB_CORNER names the corner (slow or fast), which must be the only one loaded: with both, the
# fast view gets the slow clock-to-output and hides hold misses at the chip level. HUB_VIEW_SDC
# is the functional SDC without set_driving_cell and set_load: write_timing_model would add the
# clock port's driver to every arc, and the output load to every clock-to-output delay, on top of
# the load that the chip gives the pin. HUB_HANDOFF is the output folder.

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(HUB_CORNER)
set tag [dict get {slow ss fast ff} $corner]
if {$::env(CORNERS) ne $corner} {
    error "handoff: CORNERS is '$::env(CORNERS)', not $corner alone"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Parasitics
# ASAP7 has one set of extraction rules, so the two corners' files hold the same RC.
set spef $::env(HUB_HANDOFF)/hubnerite_$tag.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# Timing view
# The view carries the tree's insertion delay and no source latency. write_timing_model leaves
# the SDC's derates out of the model, so the model goes to margin/ as it is written and
# scripts/handoff_margin.py makes the delivered view from it.
set ::clock_tree_built 1
read_sdc $::env(HUB_VIEW_SDC)
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(HUB_HANDOFF)/margin
set model $::env(HUB_HANDOFF)/margin/hubnerite_$tag.raw.lib
write_timing_model -library_name hubnerite_$tag -cell_name hubnerite $model
puts "handoff: wrote $model and hubnerite_$tag.spef"
