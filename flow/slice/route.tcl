# Slice detailed route

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/slice/finish_settings.tcl

read_db $RESULTS_DIR/5_1_global_route.odb
set ::clock_tree_built 1
read_mode_constraints $TIMING_MODES
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_TRUNK_LAYERS

# Route on the tracks
detailed_route -output_drc $RESULTS_DIR/5_2_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

# Check antennas
# The kit's technology view states no antenna rules, so this check can find nothing; it stays
# so that a view with rules is checked.
check_antennas -report_file $RESULTS_DIR/5_2_route_antennas.rpt

# Save the routes ahead of extraction, which drops the router's patches
spare_record $block route
write_db $RESULTS_DIR/5_2_route.odb
write_def $RESULTS_DIR/5_2_route.def

# Time the routed wires at every corner
extract_and_read $platform_dir/rcx_patterns.rules $RESULTS_DIR/5_2_route.spef
report_stage $block route
report_clock_arrivals route core_clk $RESULTS_DIR/5_2_route_clock.rpt
report_scene_timing route $RESULTS_DIR/5_2_route_timing.rpt
report_check_types -scenes [sta::scenes] -max_slew -max_capacitance -max_fanout -min_pulse_width \
  -violators > $RESULTS_DIR/5_2_route_limits.rpt
report_checks -scene SS -path_delay max -group_path_count 5 > $RESULTS_DIR/5_2_route_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 5 > $RESULTS_DIR/5_2_route_hold.rpt

