# Top global route

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/common/repair.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/finish_settings.tcl
source $flow_dir/top/slice_views.tcl
source $flow_dir/top/clock_balance.tcl

read_db $RESULTS_DIR/4_cts.odb
set ::clock_tree_built 1
read_mode_constraints $TIMING_MODES

set block [ord::get_db_block]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GLOBAL_ROUTE_ADJUSTMENT

# Route on the gcell grid
global_route -allow_congestion -congestion_iterations $GLOBAL_ROUTE_ITERATIONS -congestion_report_file $RESULTS_DIR/5_1_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_arrivals "global route" core_clk $RESULTS_DIR/5_1_global_route_clock_before_repair.rpt
report_scene_timing "global route" $RESULTS_DIR/5_1_global_route_before_repair.rpt

# Hold the clock trees in place
# Legalizing around repair buffers would move tree cells, and their nets would be routed again
# off the routes that the trees were balanced on.
set clock_cells [lock_clock_tree_cells $block]
puts "global route: [llength $clock_cells] clock tree cells held in place"

# Repair on the routes, and route the changed nets again
unset_dont_use $HOLD_BUFFERS
for {set round 1} {$round <= $GLOBAL_ROUTE_REPAIR_ROUNDS} {incr round} {
  global_route -start_incremental
  repair_scan_outputs $block $SCAN_OUT_PORT {
    repair_design_margins $block $SCAN_ENABLE_PORT $ROUTED_SLEW_MARGIN $ROUTED_CAP_MARGIN $TIMING_MODES
  }
  repair_timing -setup -setup_margin $ROUTED_SETUP_MARGIN -skip_last_gasp
  repair_timing -hold -hold_margin $HOLD_MARGIN {*}$HOLD_REPAIR_OPTIONS
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $RESULTS_DIR/5_1_global_route_congestion.rpt
  estimate_parasitics -global_routing
  report_scene_timing "global route round $round" $RESULTS_DIR/5_1_global_route_round_$round.rpt
}
check_placement -verbose
check_threshold_voltages $block

# Report cells, clock and timing on the routes
estimate_parasitics -global_routing
report_stage $block "global route"
report_design_area
report_clock_arrivals "global route" core_clk $RESULTS_DIR/5_1_global_route_clock.rpt
report_clock_arrivals "global route" hclk $RESULTS_DIR/5_1_global_route_clock_hclk.rpt
report_slice_balance "global route" $RESULTS_DIR/5_1_global_route_balance.rpt
report_scene_timing "global route" $RESULTS_DIR/5_1_global_route_timing.rpt
report_check_types -scenes [sta::scenes] -max_slew -max_capacitance -max_fanout -min_pulse_width \
  -violators > $RESULTS_DIR/5_1_global_route_limits.rpt
report_checks -scene SS -path_delay max -group_path_count 5 > $RESULTS_DIR/5_1_global_route_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 5 > $RESULTS_DIR/5_1_global_route_hold.rpt

spare_record $block global_route
write_db $RESULTS_DIR/5_1_global_route.odb
write_def $RESULTS_DIR/5_1_global_route.def
