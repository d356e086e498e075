# Top clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/common/repair.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/finish_settings.tcl
source $flow_dir/top/slice_views.tcl
source $flow_dir/top/clock_balance.tcl
source $flow_dir/top/regions.tcl

read_db $RESULTS_DIR/3_place.odb
read_mode_constraints $TIMING_MODES

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS

# Build the trees
# The slices' clock pins take a trunk of their own (clock_balance.tcl). The tree builder reads
# each slice's insertion delay from its view and clocks the trunk that much ahead of the top's
# registers.
build_slice_clock_trunk $block core_clk $SLICE_CLOCK_TRUNK slice_clock
clock_tree_synthesis -buf_list $CLOCK_BUFFERS -root_buf $CLOCK_ROOT_BUFFER {*}$CLOCK_TREE_OPTIONS
detailed_placement
global_connect

# Buffer each input that reaches logic ahead of its register
# A register or a buffer may take an input straight from its pin; any other gate gets a buffer
# a micron inside the pin, so that the port's load is one known cell.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set reaches_logic 0
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    set at_register [expr {[[$iterm getInst] findITerm CLK] ne "NULL" && $pin_name in {D SI}}]
    if {[$iterm isInputSignal] && !$at_register && ![regexp {^(BUF|HB)} $master_name]} {
      set reaches_logic 1
    }
  }
  if {!$reaches_logic} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {double([$box xCenter]) / $dbu}]
  set y [expr {double([$box yCenter]) / $dbu}]
  if {[$box yMax] >= [$die yMax]} {
    set y [expr {$y - 1.0}]
  } elseif {[$box yMin] <= [$die yMin]} {
    set y [expr {$y + 1.0}]
  } elseif {[$box xMin] <= [$die xMin]} {
    set x [expr {$x + 1.0}]
  } else {
    set x [expr {$x - 1.0}]
  }
  set name [regsub -all {[][]} [$bterm getName] _]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $PORT_BUFFER -buffer_name ${name}_port_buffer \
                -net_name ${name}_buffered -location [list $x $y]]
  set_dont_touch $buffer
  puts "clock tree: buffered input [$bterm getName], which reaches logic"
}

# Buffer each output that logic drives
# An output straight from a register or a buffer keeps it; any other gate gets a buffer.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [regexp {^BUF} [[[$driver getInst] getMaster] getName]]
      || [[$driver getInst] findITerm CLK] ne "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {double([$box xCenter]) / $dbu}]
  set y [expr {double([$box yCenter]) / $dbu}]
  if {[$box yMax] >= [$die yMax]} {
    set y [expr {$y - 1.0}]
  } elseif {[$box yMin] <= [$die yMin]} {
    set y [expr {$y + 1.0}]
  } elseif {[$box xMin] <= [$die xMin]} {
    set x [expr {$x + 1.0}]
  } else {
    set x [expr {$x - 1.0}]
  }
  set name [regsub -all {[][]} [$bterm getName] _]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $PORT_BUFFER -buffer_name ${name}_port_buffer \
                -net_name ${name}_unbuffered -location [list $x $y]]
  set_dont_touch $buffer
  puts "clock tree: buffered output [$bterm getName], which logic drives"
}

detailed_placement
global_connect

# Time the ports from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_mode_constraints $TIMING_MODES
estimate_parasitics -placement

# Delay the fabric clock to the core clock's registers
# In scan shift the tester drives both clocks at one phase, and the paths from the fabric
# registers into the core domain are timed for hold there. A chain of buffers ahead of the fabric
# tree puts its registers where the core registers are, in place of hold buffers on each path.
delay_clock_root hclk $CLOCK_DELAY_BUFFER [register_mean_arrival core_clk SS] SS hclk_delay
detailed_placement
global_connect
read_mode_constraints $TIMING_MODES
estimate_parasitics -placement
report_slice_balance "clock tree" $RESULTS_DIR/4_cts_balance.rpt
report_scene_timing "clock tree" $RESULTS_DIR/4_cts_tree_timing.rpt

# Repair setup, then hold, in both modes at SS and FF
# Limits are repaired with a margin, because the spine's wires come out longer once routed
# and a weak driver that just meets its limit here misses it by far there.
repair_scan_outputs $block $SCAN_OUT_PORT {
  repair_design_margins $block $SCAN_ENABLE_PORT $SLEW_MARGIN $CAP_MARGIN $TIMING_MODES
}
repair_timing -setup -setup_margin $SETUP_MARGIN
unset_dont_use $HOLD_BUFFERS
repair_timing -hold -hold_margin $HOLD_MARGIN {*}$HOLD_REPAIR_OPTIONS

# Legalize
detailed_placement
global_connect
check_placement -verbose
report_leaf_distances $block "clock tree" $RESULTS_DIR/4_cts_leaf_distance.rpt
check_threshold_voltages $block

# Report cells, clock and timing
estimate_parasitics -placement
report_stage $block "clock tree"
report_design_area
report_clock_arrivals "clock tree" core_clk $RESULTS_DIR/4_cts_clock.rpt
report_clock_arrivals "clock tree" hclk $RESULTS_DIR/4_cts_clock_hclk.rpt
report_slice_balance "clock tree" $RESULTS_DIR/4_cts_balance.rpt
report_scene_timing "clock tree" $RESULTS_DIR/4_cts_timing.rpt
report_check_types -scenes [sta::scenes] -max_slew -max_capacitance -max_fanout -min_pulse_width \
  -violators > $RESULTS_DIR/4_cts_limits.rpt
report_checks -scene SS -path_delay max -group_path_count 5 > $RESULTS_DIR/4_cts_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 5 > $RESULTS_DIR/4_cts_hold.rpt

spare_record $block cts
write_db $RESULTS_DIR/4_cts.odb
write_def $RESULTS_DIR/4_cts.def
