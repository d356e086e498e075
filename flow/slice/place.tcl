# Slice placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/slice/settings.tcl

read_db $RESULTS_DIR/2_scan.odb
read_sdc $SDC_FILE
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Place for timing
global_placement -timing_driven -density $PLACE_DENSITY
report_stage $block "global placement"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

# Report cells, utilization and timing at the slow corner
estimate_parasitics -placement
report_stage $block placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $RESULTS_DIR/3_place_limits.rpt
report_checks -path_delay max -group_path_count 5 > $RESULTS_DIR/3_place_timing.rpt

spare_record $block place
write_db $RESULTS_DIR/3_place.odb
write_def $RESULTS_DIR/3_place.def
write_verilog $RESULTS_DIR/3_place.v

# Route globally to see the congestion
global_route -allow_congestion -verbose -congestion_report_file $RESULTS_DIR/3_place_congestion.rpt
