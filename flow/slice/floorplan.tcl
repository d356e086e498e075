# Slice floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/slice/settings.tcl

# Read the netlist
read_verilog $SYNTH_NETLIST_FILES
link_design $DESIGN_NAME
read_sdc $SDC_FILE
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drop nets that join nothing, which the abstract would show as pins
set empty_nets 0
foreach net [$block getNets] {
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    incr empty_nets
  }
}
puts "floorplan: removed $empty_nets nets that join nothing"

# Find the memories
set covariance_memories {}
set floor_memories {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $COVARIANCE_MEMORY {lappend covariance_memories $inst} \
    $FLOOR_MEMORY {lappend floor_memories $inst}
}
if {[llength $covariance_memories] != 2 || [llength $floor_memories] != 1} {
  error "expected two $COVARIANCE_MEMORY and one $FLOOR_MEMORY, found\
         [llength $covariance_memories] and [llength $floor_memories]"
}
set west_memory [lsearch -inline -glob -all [lmap inst $covariance_memories {$inst getName}] \
                     $WEST_MEMORY_PATTERN]
if {[llength $west_memory] != 1} {
  error "exactly one covariance memory must match $WEST_MEMORY_PATTERN"
}
set west_memory [$block findInst $west_memory]
set east_memory [lindex [lsearch -inline -all -not -exact $covariance_memories $west_memory] 0]
set floor_memory [lindex $floor_memories 0]
puts "floorplan: west memory [$west_memory getName], east memory [$east_memory getName],\
      floor memory [$floor_memory getName]"

# Count the cell area as placed, with every flop as its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster [lindex $twin 0]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Add the area that the memories and their halos take from the core
# The memories stand on the edges of the die, partly outside the core.
proc macro_um {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [macro_um $west_memory] covariance_width covariance_height
lassign [macro_um $floor_memory] floor_width floor_height
set blocked_area [expr {2 * ($covariance_width + $MACRO_HALO_X - $CORE_MARGIN_X) \
                          * ($covariance_height + $MACRO_HALO_Y - $CORE_MARGIN_Y) \
                        + ($floor_width + 2 * $MACRO_HALO_X) * ($floor_height + $MACRO_HALO_Y - $CORE_MARGIN_Y)}]

# Size the outline on the row and track grid
# The taps add two end caps and a tap every two TAP_DISTANCE to each row, counted here ahead of
# their insertion. Of the outlines on the grid near the aspect ratio, the one nearest the
# utilization is taken.
set tap_master [$db findMaster $TAP_CELL_NAME]
foreach lib [$db getLibs] {
  if {[$lib findSite $PLACE_SITE] ne "NULL"} {
    set site [$lib findSite $PLACE_SITE]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
proc outline_utilization {width height} {
  global cell_area blocked_area tap_area row_height TAP_DISTANCE CORE_MARGIN_X CORE_MARGIN_Y
  set core_width [expr {$width - 2 * $CORE_MARGIN_X}]
  set core_height [expr {$height - 2 * $CORE_MARGIN_Y}]
  set taps [expr {$core_height / $row_height * (2 + $core_width / (2.0 * $TAP_DISTANCE))}]
  return [expr {100.0 * ($cell_area + $taps * $tap_area) / ($core_width * $core_height - $blocked_area)}]
}
if {[llength $DIE_AREA] == 4} {
  lassign $DIE_AREA die_x1 die_y1 width height
} else {
  set die_area [expr {$cell_area / ($CORE_UTILIZATION / 100.0) + $blocked_area}]
  set nominal_width [expr {sqrt($die_area / $CORE_ASPECT_RATIO)}]
  set best_error inf
  for {set step -8} {$step <= 8} {incr step} {
    set trial_width [expr {(round($nominal_width / $WIDTH_STEP) + $step) * $WIDTH_STEP}]
    foreach trial_height [list [expr {floor($trial_width * $CORE_ASPECT_RATIO / $HEIGHT_STEP) * $HEIGHT_STEP}] \
                              [expr {ceil($trial_width * $CORE_ASPECT_RATIO / $HEIGHT_STEP) * $HEIGHT_STEP}]] {
      set aspect_error [expr {abs($trial_height / $trial_width / $CORE_ASPECT_RATIO - 1)}]
      set error [expr {abs([outline_utilization $trial_width $trial_height] - $CORE_UTILIZATION)}]
      if {$aspect_error < 0.03 && $error < $best_error} {
        set best_error $error
        set width $trial_width
        set height $trial_height
      }
    }
  }
}
set width [format %.3f $width]
set height [format %.3f $height]
puts [format "floorplan: %.1f um2 of cells with scan twins, outline %s x %s um for %.2f%%" \
          $cell_area $width $height [outline_utilization $width $height]]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $CORE_MARGIN_X $CORE_MARGIN_Y [expr {$width - $CORE_MARGIN_X}] [expr {$height - $CORE_MARGIN_Y}]] \
  -site $PLACE_SITE
source $platform_dir/openRoad/make_tracks.tcl

# Place the covariance memories on the west and east edges and the floor memory on the south edge
# Their pins are on one edge, so the west memory is mirrored to face the logic.
# A strap that ends over a memory's supply pins, which stop 0.048 um short of its sides, gets
# no via there, so each memory is moved by whole sites until every strap crosses its pins in
# full or misses them.
proc crosses_strap_ends {x width} {
  global STRAP_OFFSET STRAP_PITCH STRAP_WIDTH STRAP_SPACING CORE_MARGIN_X
  set pin_ends [list [expr {$x + 0.048}] [expr {$x + $width - 0.048}]]
  set first [expr {$CORE_MARGIN_X + $STRAP_OFFSET}]
  set last [expr {$x + $width + $STRAP_PITCH}]
  for {set centre $first} {$centre < $last} {set centre [expr {$centre + $STRAP_PITCH}]} {
    foreach strap_centre [list $centre [expr {$centre + $STRAP_WIDTH + $STRAP_SPACING}]] {
      foreach end $pin_ends {
        if {abs($end - $strap_centre) < $STRAP_WIDTH / 2} {
          return 1
        }
      }
    }
  }
  return 0
}
set east_x [expr {floor(($width - $covariance_width) / $site_width) * $site_width}]
while {[crosses_strap_ends $east_x $covariance_width]} {
  set east_x [expr {$east_x - $site_width}]
}
set floor_x [expr {round(($width * $FLOOR_MEMORY_CENTRE - $floor_width / 2) / $site_width) * $site_width}]
while {[crosses_strap_ends $floor_x $floor_width]} {
  set floor_x [expr {$floor_x + $site_width}]
}
foreach {inst x orient} [list $west_memory 0 MY $east_memory $east_x R0 $floor_memory $floor_x R0] {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] 0
}

# Keep halos around the memories
set halo_x [expr {round($MACRO_HALO_X * $dbu)}]
set halo_y [expr {round($MACRO_HALO_Y * $dbu)}]
foreach inst [list $west_memory $east_memory $floor_memory] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Cut the rows around the halos and insert taps and end caps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_HALO_X -halo_width_y $MACRO_HALO_Y

# Keep a band in front of each memory's pins free at global placement
# The band is a soft blockage, so that the hold buffers of the memory inputs can be legalized
# into it later. It starts past the end caps, which may not lie under a blockage.
set endcap_width [expr {double([$tap_master getWidth]) / $dbu}]
foreach inst [list $west_memory $east_memory $floor_memory] {
  set box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set x1 [expr {floor((double([$box xMin]) / $dbu - $MACRO_HALO_X) / $site_width) * $site_width - $endcap_width}]
  set x2 [expr {ceil((double([$box xMax]) / $dbu + $MACRO_HALO_X) / $site_width) * $site_width + $endcap_width}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  if {[$pin_box xMin] > [$box xCenter]} {
    set region [list $x2 0 [expr {$x2 + $PIN_SIDE_BAND}] $y2]
  } else {
    set region [list [expr {$x1 - $PIN_SIDE_BAND}] 0 $x1 $y2]
  }
  set region [lmap value $region {format %.3f $value}]
  lassign [lmap value $region {expr {round($value * $dbu)}}] band_x1 band_y1 band_x2 band_y2
  foreach cell [$block getInsts] {
    set cell_box [$cell getBBox]
    if {[$cell isFixed] && ![[$cell getMaster] isBlock]
        && [$cell_box xMax] > $band_x1 && [$cell_box xMin] < $band_x2
        && [$cell_box yMax] > $band_y1 && [$cell_box yMin] < $band_y2} {
      error "[$cell getName] lies in the pin-side band of [$inst getName]"
    }
  }
  create_blockage -region $region -soft
  puts "floorplan: soft blockage in front of the pins of [$inst getName] at $region"
}

# Build the power grid
source $flow_dir/slice/power_grid.tcl

# Place the ports on the north edge in data-flow order, off the supply straps
set ordered_ports [ports_in_order $block $IO_PIN_ORDER]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $ordered_ports} {
    error "port [$bterm getName] is missing from IO_PIN_ORDER"
  }
}
place_ports_evenly $block $ordered_ports $IO_PIN_EDGE $IO_PIN_LAYER $IO_PIN_MARGIN \
  [expr {$width - $IO_PIN_MARGIN}] $IO_PIN_SIZE

# Set the routing layers
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Save the floorplan
report_stage $block floorplan
write_db $RESULTS_DIR/1_floorplan.odb
write_def $RESULTS_DIR/1_floorplan.def
