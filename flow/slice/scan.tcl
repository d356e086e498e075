# Slice scan insertion

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl
source $flow_dir/slice/settings.tcl

read_db $RESULTS_DIR/1_floorplan.odb
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Swap the flops for their scan twins
set scan_enable_net [net_of_port $block $SCAN_ENABLE_PORT]
scan_swap_flops $block $scan_enable_net $SCAN_INVERTER
scan_check_clock_gates $block $scan_enable_net
global_connect

# Place once to order the chains
global_placement -density $SCAN_PLACE_DENSITY
report_stage $block "scan placement"

# Stitch the chains by location
set flops {}
foreach inst [$block getInsts] {
  if {[scan_is_flop [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set pairs [scan_synchronizer_pairs $flops $SCAN_SYNCHRONIZER_PATTERN]
puts "scan: [dict size $pairs] synchronizers keep their second stage next in the chain"
set chains [scan_order_chains $flops $SCAN_CHAINS $SCAN_BAND_ROWS $pairs]
scan_connect_chains $block [lmap chain $chains {scan_flop_links $chain}] $SCAN_IN_PORT $SCAN_OUT_PORT \
  $SCAN_OUT_BUFFER

# Buffer the scan enable
scan_buffer_tree $block $scan_enable_net $SCAN_BUFFER $SCAN_ENABLE_FANOUT scan_enable_buffer
global_connect

# Save the scan netlist and layout
report_stage $block scan
write_db $RESULTS_DIR/2_scan.odb
write_def $RESULTS_DIR/2_scan.def
write_verilog $RESULTS_DIR/2_scan.v
