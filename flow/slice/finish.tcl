# Slice finish

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/slice/finish_settings.tcl

read_db $RESULTS_DIR/5_2_route.odb
set ::clock_tree_built 1
read_mode_constraints $TIMING_MODES
set block [ord::get_db_block]

# Fill the rows
# Plain fill cells only: they hold nothing but the rails, so they cannot come near the routes.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
check_threshold_voltages $block

# Save the final database, layout and netlist ahead of extraction
spare_record $block finish
write_db $RESULTS_DIR/6_final.odb
write_def $RESULTS_DIR/6_final.def
write_verilog -remove_cells $FILL_CELLS $RESULTS_DIR/6_final.v

# Report the final timing on extracted wires
extract_and_read $platform_dir/rcx_patterns.rules $RESULTS_DIR/6_final.spef
report_stage $block final
report_design_area
report_clock_arrivals final core_clk $RESULTS_DIR/6_final_clock.rpt
report_scene_timing final $RESULTS_DIR/6_final_timing.rpt
report_check_types -scenes [sta::scenes] -max_slew -max_capacitance -max_fanout -min_pulse_width \
  -violators > $RESULTS_DIR/6_final_limits.rpt
report_checks -scene SS -path_delay max -group_path_count 5 > $RESULTS_DIR/6_final_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 5 > $RESULTS_DIR/6_final_hold.rpt
