# Top floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/top/settings.tcl

# Read the slice abstract and the netlist
read_lef $SLICE_LEF
if {[file exists $SLICE_DIR/${SLICE_MASTER}_$corner.lib]} {
  read_liberty $SLICE_DIR/${SLICE_MASTER}_$corner.lib
}
read_verilog $SYNTH_NETLIST_FILES
link_design $DESIGN_NAME
read_sdc $SDC_FILE
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the slices and their places, column s mod 4 and row s div 4
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $SLICE_MASTER} {
    if {![string match $SLICE_PATTERN [$inst getName]]
        || ![regexp {([0-9]+)$} [$inst getName] -> index]} {
      error "slice [$inst getName] has no number in its name"
    }
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 2 * $SLICE_COLUMNS} {
  error "expected [expr {2 * $SLICE_COLUMNS}] slices, found [dict size $slices]"
}
set slice_master [$db findMaster $SLICE_MASTER]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# Size the outline from the slices, strips, spine and channels
proc snap {value step} {
  return [format %.3f [expr {round($value / $step) * $step}]]
}
set south_y [snap $EDGE_MARGIN $Y_STEP]
set north_y [snap [expr {$south_y + $slice_height + $SPINE}] $Y_STEP]
set width [snap [expr {$WEST_STRIP + $SLICE_COLUMNS * $slice_width + ($SLICE_COLUMNS - 1) * $CHANNEL \
                         + $EAST_STRIP}] $X_STEP]
set height [snap [expr {$north_y + $slice_height + $EDGE_MARGIN}] $Y_STEP]
puts "floorplan: slices of $slice_width x $slice_height um, outline $width x $height um"
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $CORE_MARGIN_X $CORE_MARGIN_Y [expr {$width - $CORE_MARGIN_X}] [expr {$height - $CORE_MARGIN_Y}]] \
  -site $PLACE_SITE
source $platform_dir/openRoad/make_tracks.tcl

# Place the slices, the north row mirrored so that every slice's pin edge faces the spine
set halo [expr {round($SLICE_HALO * $dbu)}]
dict for {index inst} $slices {
  set column [expr {$index % $SLICE_COLUMNS}]
  set row [expr {$index / $SLICE_COLUMNS}]
  set x [snap [expr {$WEST_STRIP + $column * ($slice_width + $CHANNEL)}] $X_STEP]
  set y [expr {$row == 0 ? $south_y : $north_y}]
  $inst setOrient [expr {$row == 0 ? "R0" : "MX"}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts "floorplan: [$inst getName] in column $column, row $row, at $x $y [$inst getOrient]"
}

# Cut the rows around the slices and insert taps and end caps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $SLICE_HALO -halo_width_y $SLICE_HALO

# Keep the channels between slice columns plain
# The rows in a channel are taken out with their taps, so that only wires pass there.
set channel_boxes {}
for {set column 0} {$column < $SLICE_COLUMNS - 1} {incr column} {
  foreach row_start [list 0 $SLICE_COLUMNS] {
    set west_box [[dict get $slices [expr {$row_start + $column}]] getBBox]
    set east_box [[dict get $slices [expr {$row_start + $column + 1}]] getBBox]
    lappend channel_boxes [list [$west_box xMax] [expr {[$west_box yMin] - $halo}] \
                             [$east_box xMin] [expr {[$west_box yMax] + $halo}]]
  }
}
proc inside_channel {box} {
  global channel_boxes
  foreach channel $channel_boxes {
    lassign $channel x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      return 1
    }
  }
  return 0
}
set removed_rows 0
foreach row [$block getRows] {
  if {[inside_channel [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
set removed_taps 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [inside_channel [$inst getBBox]]} {
    odb::dbInst_destroy $inst
    incr removed_taps
  }
}
puts "floorplan: [llength $channel_boxes] plain channels, $removed_rows rows and $removed_taps taps taken out"

# Gather the strips' and the spine's cells in regions
set spine_y1 [expr {round(($south_y + $slice_height + $SLICE_HALO) * $dbu)}]
set spine_y2 [expr {round(($north_y - $SLICE_HALO) * $dbu)}]
proc column_centre {index} {
  global slices
  return [[[dict get $slices $index] getBBox] xCenter]
}
set core [$block getCoreArea]
set west_end [expr {[[[dict get $slices 0] getBBox] xMin] - $halo}]
set east_start [expr {[[[dict get $slices [expr {$SLICE_COLUMNS - 1}]] getBBox] xMax] + $halo}]
set areas [dict create \
  west_strip [list [$core xMin] [$core yMin] $west_end [$core yMax]] \
  fabric_end [list [$core xMin] [expr {[$core yMax] - round($FABRIC_END_HEIGHT * $dbu)}] $west_end [$core yMax]] \
  spine_a [list [column_centre 0] $spine_y1 [column_centre 1] $spine_y2] \
  spine_b [list [column_centre 2] $spine_y1 [column_centre 3] $spine_y2] \
  spine_centre [list [expr {round(($width - $SPINE_CENTRE_WIDTH) / 2 * $dbu)}] $spine_y1 \
                  [expr {round(($width + $SPINE_CENTRE_WIDTH) / 2 * $dbu)}] $spine_y2] \
  east_strip [list $east_start [$core yMin] [$core xMax] [$core yMax]]]
foreach region_spec $REGIONS {
  lassign $region_spec name area patterns
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $areas $area]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "no cell matches the region $name ($patterns)"
  }
  puts "floorplan: region $name in the $area holds $members cells"
}

# Keep the gates between the fabric reset pin and the outputs that it forces in the fabric region
# Those paths run from pin to pin within the AHB budgets, and the placer pulled a gate of one of
# them 110 um south, towards other logic that it reads.
set fabric_group [$block findGroup $FORCED_OUTPUTS_REGION]
set forced_cells 0
foreach port_name $FORCED_OUTPUTS {
  set nets [list [[$block findBTerm $port_name] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$inst getMaster] isSequential] || [$inst getGroup] ne "NULL"} {
        continue
      }
      $fabric_group addInst $inst
      incr forced_cells
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
}
puts "floorplan: $forced_cells gates before $FORCED_OUTPUTS join the region $FORCED_OUTPUTS_REGION"

# Build the power grid
source $flow_dir/top/power_grid.tcl

# Place the ports by groups
set spine_centre [expr {($south_y + $slice_height + $north_y) / 2}]
set placed_ports {}
foreach group $IO_PIN_GROUPS {
  lassign $group patterns edge layer stretch
  set edge_length [expr {$edge in {top bottom} ? $width : $height}]
  switch $stretch {
    spine {set stretch [list [expr {$spine_centre - $SPINE_PIN_SPAN / 2}] [expr {$spine_centre + $SPINE_PIN_SPAN / 2}]]}
    centre {set stretch [list [expr {$edge_length / 2 - 2}] [expr {$edge_length / 2 + 2}]]}
  }
  set stretch [lmap end $stretch {expr {$end < 0 ? $edge_length + $end : $end}}]
  set ports [ports_in_order $block $patterns]
  place_ports_evenly $block $ports $edge $layer {*}$stretch [dict get $IO_PIN_SIZE $layer]
  lappend placed_ports {*}$ports
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
    error "port [$bterm getName] is in no group of IO_PIN_GROUPS"
  }
}

# Set the routing layers
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Save the floorplan
report_stage $block floorplan
write_db $RESULTS_DIR/1_floorplan.odb
write_def $RESULTS_DIR/1_floorplan.def
