# Activity counter ECO: detailed route and fill

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/finish_settings.tcl
source $flow_dir/top/slice_views.tcl
source $flow_dir/top/clock_balance.tcl
source $flow_dir/top/regions.tcl
source $flow_dir/top/eco_settings.tcl
source $flow_dir/top/eco_edits.tcl

read_db $RESULTS_DIR/8_1_counters.odb
set ::clock_tree_built 1
read_mode_constraints $TIMING_MODES
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS

# Route the nets that the ECO changed
detailed_route -output_drc $RESULTS_DIR/8_2_counters_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
check_antennas -report_file $RESULTS_DIR/8_2_counters_antennas.rpt

# Fill the rows again
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
check_threshold_voltages $block

# Save the database, layout and netlist ahead of extraction
write_db $RESULTS_DIR/8_2_counters.odb
write_def $RESULTS_DIR/8_2_counters.def
write_verilog -remove_cells $FILL_CELLS $RESULTS_DIR/8_2_counters.v

# Report the timing on extracted wires
extract_and_read $platform_dir/rcx_patterns.rules $RESULTS_DIR/8_2_counters.spef
report_stage $block "eco counters routed"
report_design_area
report_clock_arrivals "eco counters routed" core_clk $RESULTS_DIR/8_2_counters_clock.rpt
report_clock_arrivals "eco counters routed" hclk $RESULTS_DIR/8_2_counters_clock_hclk.rpt
report_slice_balance "eco counters routed" $RESULTS_DIR/8_2_counters_balance.rpt
report_leaf_distances $block "eco counters routed" $RESULTS_DIR/8_2_counters_leaf_distance.rpt
report_scene_timing "eco counters routed" $RESULTS_DIR/8_2_counters_timing.rpt
eco_report_event_paths "routed" $RESULTS_DIR/8_2_counters_events.rpt
report_check_types -scenes [sta::scenes] -max_slew -max_capacitance -max_fanout -min_pulse_width \
  -violators > $RESULTS_DIR/8_2_counters_limits.rpt
report_checks -scene SS -path_delay max -group_path_count 5 > $RESULTS_DIR/8_2_counters_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 5 > $RESULTS_DIR/8_2_counters_hold.rpt
