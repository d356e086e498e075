# Slice scan insertion

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl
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

# Place the spare clusters on a grid over the standard-cell area
# A grid point inside a memory or its halo takes no cluster. Clusters among the engine's
# registers take LVT, because their threshold cannot change later without a base mask.
set SPARE_LEVEL slice
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - round($MACRO_HALO_X * $dbu)}] [expr {[$box yMin] - round($MACRO_HALO_Y * $dbu)}] \
                           [expr {[$box xMax] + round($MACRO_HALO_X * $dbu)}] [expr {[$box yMax] + round($MACRO_HALO_Y * $dbu)}]]
  }
}
set clock_net [net_of_port $block $SPARE_CLOCK_PORT]
set pitch [expr {round($SPARE_PITCH * $dbu)}]
set reach [expr {$pitch / 2}]
set points {}
for {set y [expr {[$core yMin] + round([lindex $SPARE_ORIGIN 1] * $dbu)}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + round([lindex $SPARE_ORIGIN 0] * $dbu)}]} {$x < [$core xMax]} {incr x $pitch} {
    set blocked 0
    foreach box $macro_boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    set share [spare_pattern_share $block [list $x $y] $reach $SPARE_LVT_PATTERN]
    lappend points [list $x $y [expr {$share >= $SPARE_LVT_SHARE ? "L" : "R"}] $clock_net $share]
  }
}
spare_create_clusters $block $points $scan_enable_net $RESULTS_DIR/spare_clusters.txt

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
spare_record $block scan
write_db $RESULTS_DIR/2_scan.odb
write_def $RESULTS_DIR/2_scan.def
write_verilog $RESULTS_DIR/2_scan.v
