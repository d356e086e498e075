# Constraints of one mode and corner as read on the routed layout

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set results_dir $::env(RESULTS_DIR)
set source_stage [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "7_eco"}]
set handoff_dir $::env(HANDOFF_DIR)

# Read the hardened blocks' abstracts and their views of this corner
set blocks [expr {[info exists ::env(HANDOFF_BLOCKS)] ? $::env(HANDOFF_BLOCKS) : {}}]
foreach block $blocks {
  read_lef $block.lef
  read_liberty ${block}_$corner.lib
}
read_db $results_dir/$source_stage.odb

# Read the committed constraints on the extracted wires, with the tree built
# The port budgets count from the mean clock arrival of this corner, so the wires go in first
# and the constraints then name the register nearest that mean as their reference pin.
read_spef $results_dir/$source_stage.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Write them out with the reference pins resolved
set written $handoff_dir/${design}_${mode}_$corner.sdc
write_sdc $written
puts "handoff: wrote the $mode constraints of $design at $corner from $::env(SDC_FILE)"
