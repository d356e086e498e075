# Top placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/report.tcl
source $flow_dir/top/settings.tcl

# Read the slice views and the floorplan
read_lef $SLICE_LEF
set slice_lib $SLICE_DIR/${SLICE_MASTER}_$corner.lib
if {![file exists $slice_lib]} {
  error "no timing view $slice_lib of the slice"
}
read_liberty $slice_lib
read_db $RESULTS_DIR/2_scan.odb
read_sdc $SDC_FILE
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Block the rows along the north and south edges
# These rows run the whole width of the die, away from the strips and the spine, and cells left
# there stretch the buses across the die. Their taps go too, as in the channels, but for an
# opening under the clock pin for the root of its tree.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice_boxes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
}]
set west_end [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
set east_start [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]
set south_end [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]]
set north_start [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box yMax}]]
set opening_west [expr {[$core xCenter] - round($CLOCK_ROOT_OPENING / 2 * $dbu)}]
set opening_east [expr {[$core xCenter] + round($CLOCK_ROOT_OPENING / 2 * $dbu)}]
set edge_boxes [list [list $west_end [$core yMin] $east_start $south_end] \
                  [list $west_end $north_start $opening_west [$core yMax]] \
                  [list $opening_east $north_start $east_start [$core yMax]]]
foreach edge_box $edge_boxes {
  odb::dbBlockage_create $block {*}$edge_box
}
set cut_taps 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach edge_box $edge_boxes {
    lassign $edge_box x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      odb::dbInst_destroy $inst
      incr cut_taps
      break
    }
  }
}
puts "placement: edge rows blocked, $cut_taps taps taken out"

# Place the top's own cells for timing, around the fixed slices
global_placement -timing_driven -density $PLACE_DENSITY
report_stage $block "global placement"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement

# Repair limits and setup again on the legal placement
# Legalization moves weak gates away from the buffers that the first repair gave them, so
# limits are repaired once more before setup.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $PLACE_SETUP_MARGIN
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

write_db $RESULTS_DIR/3_place.odb
write_def $RESULTS_DIR/3_place.def
write_verilog $RESULTS_DIR/3_place.v

# Route globally to see the congestion
global_route -allow_congestion -verbose -congestion_report_file $RESULTS_DIR/3_place_congestion.rpt
