# Slice abstract and timing view

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/slice/settings.tcl

set source_stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "3_place"}]
read_db $RESULTS_DIR/$source_stage.odb

# Read the constraints without their driving cells
# The timing model would count the clock port's driving cell into every arc, so the view is
# written as if each port were driven ideally.
set sdc [open $SDC_FILE]
set constraints [open $RESULTS_DIR/abstract_$corner.sdc w]
puts $constraints "# Written by flow/slice/abstract.tcl from $SDC_FILE, without set_driving_cell"
foreach line [split [read $sdc] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $constraints $line
  }
}
close $sdc
close $constraints
read_sdc $RESULTS_DIR/abstract_$corner.sdc
estimate_parasitics -placement

# Write the views
write_timing_model -library_name ${DESIGN_NAME}_$corner $RESULTS_DIR/${DESIGN_NAME}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $RESULTS_DIR/$DESIGN_NAME.lef
}
puts "abstract: wrote the $corner view of $DESIGN_NAME from $source_stage"
