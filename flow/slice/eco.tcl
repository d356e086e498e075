# Slice ECO on the routed database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/common/repair.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/slice/finish_settings.tcl

read_db $RESULTS_DIR/6_final.odb
set ::clock_tree_built 1
read_mode_constraints $TIMING_MODES
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_TRUNK_LAYERS

# Time the extracted wires
# The sign-off's own extraction is read where it is given, so that the repair sees its slack.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  read_spef $::env(ECO_SPEF)
  puts "eco: timing on $::env(ECO_SPEF)"
} else {
  extract_and_read $platform_dir/rcx_patterns.rules $RESULTS_DIR/7_eco_before.spef
}
report_scene_timing "eco before" $RESULTS_DIR/7_eco_before_timing.rpt
set cells_before [placed_cell_count $block]

# Repair limits, setup and hold on the routed wires
# The fill cells give way to the new cells, and only the nets that the repair touched are routed
# again.
remove_fillers
global_route -start_incremental
buffer_bare_inputs $block $PORT_BUFFER
repair_scan_outputs $block $SCAN_OUT_PORT {
  repair_design_margins $block $SCAN_ENABLE_PORT $SLEW_MARGIN $CAP_MARGIN $TIMING_MODES
}
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
unset_dont_use $HOLD_BUFFERS
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN {*}$HOLD_REPAIR_OPTIONS
detailed_placement
global_connect
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $RESULTS_DIR/7_eco_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
check_antennas -report_file $RESULTS_DIR/7_eco_antennas.rpt

# Fill the rows again
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
check_threshold_voltages $block
puts "eco: [expr {[placed_cell_count $block] - $cells_before}] placed cells added"

# Save the database, layout and netlist ahead of extraction
spare_record $block eco
write_db $RESULTS_DIR/7_eco.odb
write_def $RESULTS_DIR/7_eco.def
write_verilog -remove_cells $FILL_CELLS $RESULTS_DIR/7_eco.v

# Report the timing on extracted wires
extract_and_read $platform_dir/rcx_patterns.rules $RESULTS_DIR/7_eco.spef
report_stage $block eco
report_design_area
report_clock_arrivals eco core_clk $RESULTS_DIR/7_eco_clock.rpt
report_scene_timing eco $RESULTS_DIR/7_eco_timing.rpt
report_check_types -scenes [sta::scenes] -max_slew -max_capacitance -max_fanout -min_pulse_width \
  -violators > $RESULTS_DIR/7_eco_limits.rpt
report_checks -scene SS -path_delay max -group_path_count 5 > $RESULTS_DIR/7_eco_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 5 > $RESULTS_DIR/7_eco_hold.rpt
