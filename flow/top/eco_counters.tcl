# Activity counter ECO on the routed top

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/finish_settings.tcl
source $flow_dir/top/slice_views.tcl
source $flow_dir/top/clock_balance.tcl
source $flow_dir/top/regions.tcl
source $flow_dir/top/eco_settings.tcl
source $flow_dir/top/eco_edits.tcl

read_db $ECO_START_DB
set ::clock_tree_built 1
read_mode_constraints $TIMING_MODES
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
source $ECO_NETLIST

# Note every start cell with its place and status
remove_fillers
global_route -start_incremental
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
puts "eco: [dict size $start_cells] start cells besides fill"
eco_hold_start_cells $block $start_cells 1

# Add the registers and gates of the patch, and re-drive the changed registers
set added [eco_add_cells $block [concat $eco_registers $eco_gates $eco_joins] $eco_redrive]
set new_registers [lmap entry $eco_registers {eco_escape [lindex $entry 0]}]
puts "eco: [llength $added] cells added, of which [llength $new_registers] registers; [llength $eco_redrive] register inputs re-driven"

# Place the registers, then each gate among the pins that it joins
eco_place_registers $block $new_registers
eco_place_gates $block [lrange $added [llength $new_registers] end] 4
eco_join_nearest_copies $block [lrange $added [llength $new_registers] end]

# Stitch the new flops into the chains, and give them the scan enable and the clock
eco_legalize $block $start_cells
set stitched [eco_stitch_chains $block $new_registers]
puts "eco: $stitched"
puts "eco: [eco_connect_scan_enable $block $new_registers] scan enable branches take new flops"
set leaves [eco_connect_clock $block $new_registers]
puts "eco: new flops hung on [lindex $leaves 0] existing leaves and [lindex $leaves 1] new leaf buffers"
eco_legalize $block $start_cells

# Time the change on the placement's estimate, then repair the new paths
estimate_parasitics -placement
report_scene_timing "eco counters placed" $RESULTS_DIR/8_1_counters_before_repair.rpt
eco_report_event_paths "placed" $RESULTS_DIR/8_1_counters_events_placed.rpt
set names_before [instance_names $block]
eco_repair $block $start_cells
set repaired [expr {[dict size [instance_names $block]] - [dict size $names_before]}]
puts "eco: repair added $repaired cells"
eco_legalize $block $start_cells
global_connect
puts "eco: [eco_release_changed_wires $block $start_cells] changed start nets to be routed again"
global_route -end_incremental -congestion_report_file $RESULTS_DIR/8_1_counters_congestion.rpt
estimate_parasitics -global_routing
check_placement -verbose
check_threshold_voltages $block

# Report the change on the global routes
# The nets that the ECO did not touch keep their release routes, which the global routes'
# estimate reads differently from the release's extraction, so the figures here judge the new
# paths and the final extraction judges the rest.
eco_report_cells $block $start_cells $RESULTS_DIR/8_1_counters_cells.rpt
report_stage $block "eco counters global route"
report_clock_arrivals "eco counters global route" core_clk $RESULTS_DIR/8_1_counters_clock.rpt
report_leaf_distances $block "eco counters global route" $RESULTS_DIR/8_1_counters_leaf_distance.rpt
report_scene_timing "eco counters global route" $RESULTS_DIR/8_1_counters_timing.rpt
eco_report_event_paths "global route" $RESULTS_DIR/8_1_counters_events.rpt
report_check_types -scenes [sta::scenes] -max_slew -max_capacitance -max_fanout -violators \
  > $RESULTS_DIR/8_1_counters_limits.rpt
report_checks -scene SS -path_delay max -group_path_count 5 > $RESULTS_DIR/8_1_counters_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 5 > $RESULTS_DIR/8_1_counters_hold.rpt

eco_hold_start_cells $block $start_cells 0
write_db $RESULTS_DIR/8_1_counters.odb
