# Slice views for the top

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/slice/finish_settings.tcl

set source_stage [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "6_final"}]
read_db $RESULTS_DIR/$source_stage.odb

# Read the constraints without their driving cells
# The timing model would count the clock port's driving cell into every arc, which the top
# would then read as hold slack it does not have.
set sdc [open $SDC_FILE]
set constraints [open $RESULTS_DIR/views_$corner.sdc w]
puts $constraints "# Written by flow/slice/views.tcl from $SDC_FILE, without set_driving_cell"
foreach line [split [read $sdc] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $constraints $line
  }
}
close $sdc
close $constraints
set ::clock_tree_built 1
read_sdc $RESULTS_DIR/views_$corner.sdc

# Time the routed wires
# The kit has one set of extraction rules, so the wires of the final stage serve every corner.
read_spef $RESULTS_DIR/$source_stage.spef

# Write this corner's timing view, and the abstract once
write_timing_model -library_name ${DESIGN_NAME}_$corner $RESULTS_DIR/${DESIGN_NAME}_$corner.lib
puts "views: wrote the $corner timing view of $DESIGN_NAME from $source_stage"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $RESULTS_DIR/$DESIGN_NAME.lef
  puts "views: wrote the abstract of $DESIGN_NAME from $source_stage"
}
