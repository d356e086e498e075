# Top ECO on the routed database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/finish_settings.tcl
source $flow_dir/top/slice_views.tcl
source $flow_dir/top/clock_balance.tcl

read_db $RESULTS_DIR/6_final.odb
set ::clock_tree_built 1
read_mode_constraints $TIMING_MODES
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS

# Time the extracted wires
extract_and_read $platform_dir/rcx_patterns.rules $RESULTS_DIR/7_eco_before.spef
report_scene_timing "eco before" $RESULTS_DIR/7_eco_before_timing.rpt
set cells_before [placed_cell_count $block]

# Repair setup and hold on the routed wires
# The limits are left alone, for the reason given with GLOBAL_ROUTE_REPAIR_ROUNDS. Only the
# nets that the repair touched are routed again.
remove_fillers
global_route -start_incremental

# Move and size up the clock leaf buffers whose registers see too slow an edge
# A few leaf buffers were legalized far from their registers in the crowded spine, and the
# registers' clock pins then broke the sign-off's clock slew target at TT. Each leaf buffer
# whose registers read over CLOCK_SLEW_TARGET at SS is moved to the middle of its registers and
# takes the next larger clock buffer, and the placement legalizes it there.
set_scene SS
set mended_buffers 0
set leaf_masters [concat $CLOCK_BUFFERS [list $CLOCK_MEND_BUFFER]]
foreach inst [$block getInsts] {
  set position [lsearch -exact $leaf_masters [[$inst getMaster] getName]]
  if {$position < 0 || [[[$inst findITerm Y] getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set worst_slew 0.0
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isSequential]} {
      set sinks {}
      break
    }
    lappend sinks [$iterm getInst]
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
  if {[llength $sinks] == 0 || $worst_slew <= $CLOCK_SLEW_TARGET} {
    continue
  }
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [[$sink getBBox] xCenter]}]
    set y [expr {$y + [[$sink getBBox] yCenter]}]
  }
  set master [[ord::get_db] findMaster [lindex $leaf_masters [expr {min($position + 1, [llength $leaf_masters] - 1)}]]]
  $inst swapMaster $master
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x / [llength $sinks] - [$master getWidth] / 2}] [expr {$y / [llength $sinks]}]
  puts "eco: [$inst getName] moved to its [llength $sinks] registers, now [$master getName], from [format %.1f $worst_slew] ps"
  incr mended_buffers
}
puts "eco: $mended_buffers clock leaf buffers moved and sized up"
# Size up the drivers of nets over their slew limit
# Most of the top's long nets cross the slices, where no buffer can stand, and a buffering
# repair there congested the routing. So each cell that drives a net over its slew limit at SS
# takes the strongest cell of its kind and threshold instead. Clock nets and the slices'
# own drivers are left alone.
set db [ord::get_db]
set master_names {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    lappend master_names [$master getName]
  }
}
report_check_types -max_slew -violators -scene SS > $RESULTS_DIR/7_eco_slew_before.rpt
set report [open $RESULTS_DIR/7_eco_slew_before.rpt]
set slew_lines [split [read $report] "\n"]
close $report
set sized_drivers {}
foreach line $slew_lines {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set name [[$inst getMaster] getName]
    if {[$inst isBlock] || [lsearch -exact $sized_drivers [$inst getName]] >= 0
        || [[[sta::sta_to_db_pin $driver] getNet] getSigType] eq "CLOCK"
        || ![regexp {^(.*)x([0-9p]+)(f?)_(ASAP7_75t_[RL])$} $name -> kind size strength_suffix flavour]} {
      continue
    }
    set strongest $name
    set strongest_size [string map {p .} $size]
    foreach candidate $master_names {
      if {[regexp "^${kind}x(\[0-9p\]+)f?_${flavour}\$" $candidate -> candidate_size]
          && [string map {p .} $candidate_size] > $strongest_size} {
        set strongest $candidate
        set strongest_size [string map {p .} $candidate_size]
      }
    }
    if {$strongest ne $name} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster $strongest]
      $inst setDoNotTouch $kept
      lappend sized_drivers [$inst getName]
    }
  }
}
puts "eco: [llength $sized_drivers] drivers of nets over their slew limit sized up"

repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -skip_last_gasp
unset_dont_use $HOLD_BUFFERS
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN {*}$HOLD_REPAIR_OPTIONS
detailed_placement
global_connect
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $RESULTS_DIR/7_eco_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
check_antennas -report_file $RESULTS_DIR/7_eco_antennas.rpt

# Fill the rows again
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
check_threshold_voltages $block
puts "eco: [expr {[placed_cell_count $block] - $cells_before}] placed cells added"

# Save the database, layout and netlist ahead of extraction
write_db $RESULTS_DIR/7_eco.odb
write_def $RESULTS_DIR/7_eco.def
write_verilog -remove_cells $FILL_CELLS $RESULTS_DIR/7_eco.v

# Report the timing on extracted wires
extract_and_read $platform_dir/rcx_patterns.rules $RESULTS_DIR/7_eco.spef
report_stage $block eco
report_design_area
report_clock_arrivals eco core_clk $RESULTS_DIR/7_eco_clock.rpt
report_slice_balance eco $RESULTS_DIR/7_eco_balance.rpt
report_scene_timing eco $RESULTS_DIR/7_eco_timing.rpt
report_check_types -scenes [sta::scenes] -max_slew -max_capacitance -max_fanout -min_pulse_width \
  -violators > $RESULTS_DIR/7_eco_limits.rpt
report_checks -scene SS -path_delay max -group_path_count 5 > $RESULTS_DIR/7_eco_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 5 > $RESULTS_DIR/7_eco_hold.rpt
