# Slice global route

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/common/repair.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/slice/finish_settings.tcl

read_db $RESULTS_DIR/4_cts.odb
set ::clock_tree_built 1
read_mode_constraints $TIMING_MODES
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_TRUNK_LAYERS
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GLOBAL_ROUTE_ADJUSTMENT

# Route on the gcell grid
global_route -congestion_report_file $RESULTS_DIR/5_1_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scene_timing "global route" $RESULTS_DIR/5_1_global_route_before_repair.rpt

# Repair on the routes, and route the changed nets again
global_route -start_incremental
repair_scan_outputs $block $SCAN_OUT_PORT {
  repair_design_margins $block $SCAN_ENABLE_PORT $SLEW_MARGIN $CAP_MARGIN $TIMING_MODES
}
repair_timing -setup -setup_margin $ROUTED_SETUP_MARGIN
unset_dont_use $HOLD_BUFFERS
repair_timing -hold -hold_margin $ROUTED_HOLD_MARGIN {*}$HOLD_REPAIR_OPTIONS
detailed_placement
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $RESULTS_DIR/5_1_global_route_congestion.rpt

# Repair again on the new routes
# Cones that the first repair rebuilds can route longer than it estimated them.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $ROUTED_SETUP_MARGIN
repair_timing -hold -hold_margin $ROUTED_HOLD_MARGIN {*}$HOLD_REPAIR_OPTIONS
detailed_placement
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $RESULTS_DIR/5_1_global_route_congestion.rpt
check_threshold_voltages $block

# Report cells, clock and timing on the routes
estimate_parasitics -global_routing
report_stage $block "global route"
report_design_area
report_clock_arrivals "global route" core_clk $RESULTS_DIR/5_1_global_route_clock.rpt
report_scene_timing "global route" $RESULTS_DIR/5_1_global_route_timing.rpt
report_check_types -scenes [sta::scenes] -max_slew -max_capacitance -max_fanout -min_pulse_width \
  -violators > $RESULTS_DIR/5_1_global_route_limits.rpt
report_checks -scene SS -path_delay max -group_path_count 5 > $RESULTS_DIR/5_1_global_route_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 5 > $RESULTS_DIR/5_1_global_route_hold.rpt

spare_record $block global_route
write_db $RESULTS_DIR/5_1_global_route.odb
write_def $RESULTS_DIR/5_1_global_route.def
