# Top views for the chip

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/views.tcl
source $flow_dir/top/settings.tcl

# Inputs under a max delay that ignores clock latency
# The core reset pin reaches only its synchronizer, and the constraints bound that path by one
# core period with the clock latency left out. Its model arc states that path alone.
set VIEWS_LATENCY_FREE_INPUTS {core_rst_n}

set source_stage [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "7_eco"}]
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)

# Read the slice abstract and the slice view of this corner only
read_lef $SLICE_LEF
read_liberty $SLICE_DIR/${SLICE_MASTER}_$corner.lib
read_db $RESULTS_DIR/$source_stage.odb

# Read the constraints without their driving cells
read_view_constraints $SDC_FILE $work_dir/${DESIGN_NAME}_views_$corner.sdc flow/handoff/top_views.tcl

# Time the routed wires
# The kit has one set of extraction rules, so the wires of the final stage serve every corner.
read_spef $RESULTS_DIR/$source_stage.spef

# Write this corner's timing view, and the abstract once
write_timing_model -library_name ${DESIGN_NAME}_$corner $handoff_dir/${DESIGN_NAME}_$corner.lib
write_measured_checks $handoff_dir/${DESIGN_NAME}_$corner.lib $VIEWS_LATENCY_FREE_INPUTS
write_latency_free_arcs $handoff_dir/${DESIGN_NAME}_$corner.lib $VIEWS_LATENCY_FREE_INPUTS
puts "handoff: wrote the $corner timing view of $DESIGN_NAME from $source_stage"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$DESIGN_NAME.lef
  puts "handoff: wrote the abstract of $DESIGN_NAME from $source_stage"
}
