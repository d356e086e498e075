# Slice views for the top

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/views.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/slice/finish_settings.tcl

set source_stage [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "6_final"}]
read_db $RESULTS_DIR/$source_stage.odb

# Read the constraints without their driving cells
read_view_constraints $SDC_FILE $RESULTS_DIR/views_$corner.sdc flow/slice/views.tcl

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
