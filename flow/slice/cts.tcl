# Slice clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/common/repair.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/slice/finish_settings.tcl

read_db $RESULTS_DIR/3_place.odb
read_mode_constraints $TIMING_MODES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_TRUNK_LAYERS

# Take the memories off the clock
# The tree builder would put them on a tree of their own, clocked far from their flops.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set clock_net [$pin getNet]
    lappend memory_clock_pins $pin
    $pin disconnect
  }
}
puts "clock tree: took [llength $memory_clock_pins] memories off [$clock_net getName]"

# Build the tree
clock_tree_synthesis -buf_list $CLOCK_BUFFERS -root_buf $CLOCK_ROOT_BUFFER {*}$CLOCK_TREE_OPTIONS
estimate_parasitics -placement

# Give the mean of the early and late arrival of a rising clock at a pin
proc rising_arrival {pin scene} {
  sta::with_output_to_variable report {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Tell whether a tree buffer lies ahead of every clock gate
proc ahead_of_gates {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[$net getBTermCount] > 0} {
      return 1
    }
    set inst [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

# Find the flop that drives a net, directly or through buffers and inverters
proc driving_flop {net} {
  for {set step 0} {$step < 4} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Hang each memory on the register tree, ahead of its own flops
# Each memory gets a buffer of its own, placed at the driver of a tree net ahead of every clock
# gate, so that its pin and wire load no branch of the tree. The net is chosen by the memory's
# arrival at FF against the mean arrival at the flops that drive the memory's inputs.
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [ahead_of_gates $inst]} {
    set box [$inst getBBox]
    lappend tree_buffers [list $inst [$box xCenter] [$box yCenter] \
                            [rising_arrival [get_pins [$inst getName]/Y] FF]]
  }
}
set memory_buffer_master [[ord::get_db] findMaster $MEMORY_CLOCK_BUFFER]

# Drive a pin from a tree net through a buffer placed at the net's driver
proc hang_on_tree {buffer item} {
  lassign $item inst x y arrival
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [[$inst findITerm Y] getNet]
  set master [$buffer getMaster]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
}

foreach pin $memory_clock_pins {
  set memory [$pin getInst]
  set flop_arrivals {}
  foreach input [$memory getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set flop [driving_flop [$input getNet]]
    if {$flop ne "NULL"} {
      lappend flop_arrivals [rising_arrival [get_pins [$flop getName]/CLK] FF]
    }
  }
  if {[llength $flop_arrivals] == 0} {
    error "no flop drives [$memory getName]"
  }
  set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
  set buffer [odb::dbInst_create $block $memory_buffer_master [$memory getName]_clock_buffer]
  set buffer_net [odb::dbNet_create $block [$memory getName]_clock]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net

  # Try the tree nets whose arrival lies within reach of the target and keep the nearest result
  # The buffer and its wire take up most of the early arrival, so each candidate is timed as hung.
  set target [expr {$flop_mean - $MEMORY_CLOCK_LEAD}]
  set best_error inf
  foreach item $tree_buffers {
    set arrival [lindex $item 3]
    if {$arrival > $target || $arrival < $target - $MEMORY_CLOCK_SEARCH} {
      continue
    }
    hang_on_tree $buffer $item
    estimate_parasitics -placement
    set error [expr {abs([rising_arrival [get_pins [$memory getName]/clk] FF] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $item
    }
  }
  if {$best_error == inf} {
    error "no tree net arrives within $MEMORY_CLOCK_SEARCH ps ahead of $target ps for [$memory getName]"
  }
  hang_on_tree $buffer $best
  estimate_parasitics -placement
  set memory_arrival [rising_arrival [get_pins [$memory getName]/clk] FF]
  $buffer setDoNotTouch 1
  puts [format "clock tree: %s on %s by %s, %.1f ps at FF against %.1f ps at its %d input flops" \
            [$memory getName] [[[$buffer findITerm A] getNet] getName] [$buffer getName] \
            $memory_arrival $flop_mean [llength $flop_arrivals]]
}
detailed_placement

# Buffer each input that reaches logic ahead of its register
# A register or a buffer may take an input straight from its pin; any other gate gets a buffer,
# which keeps the port's load and slew the same in the slice and at the top.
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
  if {$reaches_logic} {
    set name [regsub -all {[][]} [$bterm getName] _]
    set box [$bterm getBBox]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $PORT_BUFFER -buffer_name ${name}_port_buffer \
                  -net_name ${name}_buffered \
                  -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yMin]) / $dbu - 1.0}]]]
    set_dont_touch $buffer
    puts "clock tree: buffered input [$bterm getName], which reaches logic"
  }
}

# Time the ports from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_mode_constraints $TIMING_MODES
estimate_parasitics -placement
report_clock_arrivals "clock tree" core_clk $RESULTS_DIR/4_cts_clock.rpt
foreach pin $memory_clock_pins {
  puts [format "clock tree: %s clocked at %.1f ps at SS, %.1f ps at FF" [[$pin getInst] getName] \
            [rising_arrival [get_pins [[$pin getInst] getName]/clk] SS] \
            [rising_arrival [get_pins [[$pin getInst] getName]/clk] FF]]
}
report_scene_timing "clock tree" $RESULTS_DIR/4_cts_tree_timing.rpt

# Repair slew and load, the scan enable tree too
repair_scan_outputs $block $SCAN_OUT_PORT {
  repair_design_margins $block $SCAN_ENABLE_PORT $SLEW_MARGIN $CAP_MARGIN $TIMING_MODES
}

# Repair setup, then hold, in both modes at SS and FF
repair_timing -setup -setup_margin $SETUP_MARGIN
unset_dont_use $HOLD_BUFFERS
repair_timing -hold -hold_margin $HOLD_MARGIN {*}$HOLD_REPAIR_OPTIONS

# Legalize
detailed_placement
global_connect
check_placement -verbose
check_threshold_voltages $block

# Report cells, clock and timing
estimate_parasitics -placement
report_stage $block "clock tree"
report_design_area
report_clock_arrivals "clock tree" core_clk $RESULTS_DIR/4_cts_clock.rpt
report_scene_timing "clock tree" $RESULTS_DIR/4_cts_timing.rpt
report_check_types -scenes [sta::scenes] -max_slew -max_capacitance -max_fanout -min_pulse_width \
  -violators > $RESULTS_DIR/4_cts_limits.rpt
report_checks -scene SS -path_delay max -group_path_count 5 > $RESULTS_DIR/4_cts_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 5 > $RESULTS_DIR/4_cts_hold.rpt

spare_record $block cts
write_db $RESULTS_DIR/4_cts.odb
write_def $RESULTS_DIR/4_cts.def
