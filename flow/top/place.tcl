# Top placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/repair.tcl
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
      if {[string match spare_c* [$inst getName]]} {
        error "placement: spare [$inst getName] stands in a blocked edge row"
      }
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

# Take the scan enable tree of the scan step apart
# That tree clustered the sinks where they stood before timing-driven placement, which then
# spread some clusters over 300 um. It is built again below from the legal places.
set scan_enable_net [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
set old_buffers [net_buffers $scan_enable_net]
foreach buffer $old_buffers {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $old_buffers [$iterm getInst]] < 0} {
      $iterm disconnect
      $iterm connect $scan_enable_net
    }
  }
}
foreach buffer $old_buffers {
  $buffer setDoNotTouch 0
}
foreach buffer $old_buffers {
  set output_net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

# Build the tree again, with stronger buffers above the leaves
scan_buffer_tree $block $scan_enable_net $SCAN_BUFFER $SCAN_ENABLE_FANOUT scan_enable_buffer
set trunk_master [[ord::get_db] findMaster $SCAN_ENABLE_TRUNK_BUFFER]
foreach inst [$block getInsts] {
  if {[regexp {^scan_enable_buffer_([0-9]+)_[0-9]+$} [$inst getName] -> level] && $level > 0} {
    $inst setDoNotTouch 0
    $inst swapMaster $trunk_master
    $inst setDoNotTouch 1
  }
}

# Hang the tree's first branches on a trunk from the pin along the spine
# The root of the built tree stood at the mean place of its branches, and its net spread over
# 365 um of the spine. The root is taken out, and a chain of buffers runs instead from the pin,
# which stands under the west strip, north through the strip and east along the spine's centre
# line, in equal hops of at most SCAN_ENABLE_REPEATER_SPACING. Each branch hangs on the
# nearest buffer of the chain.
set roots [lmap iterm [$scan_enable_net getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}]
if {[llength $roots] != 1 || ![string match scan_enable_buffer_* [[lindex $roots 0] getName]]} {
  error "the scan enable tree has [llength $roots] roots: [lmap root $roots {$root getName}]"
}
set root [lindex $roots 0]
set root_net [[$root findITerm Y] getNet]
set branches [lmap iterm [$root_net getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : [continue]}
}]
foreach iterm $branches {
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
}
$root setDoNotTouch 0
odb::dbInst_destroy $root
odb::dbNet_destroy $root_net

# Lay out the trunk's buffers
set south_row_top [tcl::mathfunc::max {*}[lmap box $slice_boxes {
  expr {[$box yMax] < [$core yCenter] ? [$box yMax] : [continue]}
}]]
set north_row_bottom [tcl::mathfunc::min {*}[lmap box $slice_boxes {
  expr {[$box yMin] > [$core yCenter] ? [$box yMin] : [continue]}
}]]
set spine_y [expr {($south_row_top + $north_row_bottom) / 2}]
set pin_box [[$block findBTerm $SCAN_ENABLE_PORT] getBBox]
set pin_x [$pin_box xCenter]
set pin_y [expr {[$pin_box yMax] + round(1.0 * $dbu)}]
set east_x [tcl::mathfunc::max {*}[lmap iterm $branches {lindex [sink_location $iterm] 0}]]
set spacing [expr {round($SCAN_ENABLE_REPEATER_SPACING * $dbu)}]
set rise [expr {$spine_y - $pin_y}]
set run [expr {max(0, $east_x - $pin_x)}]
set points {}
set hops [expr {int(ceil(double($rise) / $spacing))}]
for {set hop 0} {$hop < $hops} {incr hop} {
  lappend points [list $pin_x [expr {$pin_y + $hop * $rise / $hops}]]
}
set hops [expr {max(1, int(ceil(double($run) / $spacing)))}]
for {set hop 0} {$hop <= $hops} {incr hop} {
  lappend points [list [expr {$pin_x + $hop * $run / $hops}] $spine_y]
}

# Chain the trunk's buffers
set trunk {}
set driver_net $scan_enable_net
foreach point $points {
  set name scan_enable_trunk_[llength $trunk]
  if {[$block findInst $name] ne "NULL"} {
    error "an instance $name is already in the design"
  }
  set node [odb::dbInst_create $block $trunk_master $name]
  set node_net [odb::dbNet_create $block ${name}_net]
  [$node findITerm A] connect $driver_net
  [$node findITerm Y] connect $node_net
  $node setLocation {*}$point
  $node setPlacementStatus PLACED
  lappend trunk [list $node $node_net {*}$point]
  set driver_net $node_net
}

# Hang each branch on the nearest buffer of the trunk
foreach iterm $branches {
  lassign [sink_location $iterm] x y
  set nearest ""
  set nearest_distance inf
  foreach entry $trunk {
    lassign $entry node node_net node_x node_y
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {$distance < $nearest_distance} {
      set nearest $node_net
      set nearest_distance $distance
    }
  }
  $iterm connect $nearest
  [$iterm getInst] setDoNotTouch 1
}
foreach entry $trunk {
  [lindex $entry 0] setDoNotTouch 1
}
global_connect
puts "placement: scan enable trunk of [llength $trunk] buffers carries [llength $branches] branches"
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

spare_record $block place
write_db $RESULTS_DIR/3_place.odb
write_def $RESULTS_DIR/3_place.def
write_verilog $RESULTS_DIR/3_place.v

# Route globally to see the congestion
global_route -allow_congestion -verbose -congestion_report_file $RESULTS_DIR/3_place_congestion.rpt
