# Top views for the chip

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/top/settings.tcl

set source_stage [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "7_eco"}]
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)

# Read the slice abstract and the slice view of this corner only
read_lef $SLICE_LEF
read_liberty $SLICE_DIR/${SLICE_MASTER}_$corner.lib
read_db $RESULTS_DIR/$source_stage.odb

# Read the constraints without their driving cells
# The timing model would count the clock port's driving cell into every arc, and a block above
# would then read hold slack that the top does not have.
set sdc [open $SDC_FILE]
set views_sdc $work_dir/${DESIGN_NAME}_views_$corner.sdc
set constraints [open $views_sdc w]
puts $constraints "# Written by flow/handoff/top_views.tcl from $SDC_FILE, without set_driving_cell"
foreach line [split [read $sdc] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $constraints $line
  }
}
close $sdc
close $constraints
set ::clock_tree_built 1
read_sdc $views_sdc

# Time the routed wires
# The kit has one set of extraction rules, so the wires of the final stage serve every corner.
read_spef $RESULTS_DIR/$source_stage.spef

# Write this corner's timing view, and the abstract once
write_timing_model -library_name ${DESIGN_NAME}_$corner $handoff_dir/${DESIGN_NAME}_$corner.lib
puts "handoff: wrote the $corner timing view of $DESIGN_NAME from $source_stage"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$DESIGN_NAME.lef
  puts "handoff: wrote the abstract of $DESIGN_NAME from $source_stage"
}
