# Top ECO on the routed database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/finish_settings.tcl
source $flow_dir/top/slice_views.tcl
source $flow_dir/top/clock_balance.tcl
source $flow_dir/top/regions.tcl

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

# Move, size up or split the clock leaf buffers whose registers see too slow an edge
# A few leaf buffers were legalized far from their registers in the crowded spine, and the
# registers' clock pins then broke the sign-off's clock slew target at TT. Each leaf buffer
# whose registers read over CLOCK_SLEW_TARGET at SS is moved to the middle of its registers and
# takes the next larger clock buffer. A leaf whose registers read over CLOCK_SPLIT_SLEW spread
# too far for any buffer (top run 21), so the half of its registers further along their wider
# spread moves to a second buffer of the same net. The placement legalizes them there.
proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
proc place_leaf {inst master iterms} {
  lassign [centre_of $iterms] x y
  $inst swapMaster $master
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
}
set_scene SS
set leaf_masters [concat $CLOCK_BUFFERS [list $CLOCK_MEND_BUFFER]]
set slow_leaves {}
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
    lappend sinks $iterm
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
  if {[llength $sinks] > 0 && $worst_slew > $CLOCK_SLEW_TARGET} {
    lappend slow_leaves [list $inst $position $worst_slew $sinks]
  }
}
set mended_buffers 0
set split_buffers 0
set mend_master [[ord::get_db] findMaster $CLOCK_MEND_BUFFER]
foreach leaf $slow_leaves {
  lassign $leaf inst position worst_slew sinks
  if {$worst_slew > $CLOCK_SPLIT_SLEW && [llength $sinks] >= 2} {
    set xs [lmap iterm $sinks {[[$iterm getInst] getBBox] xCenter}]
    set ys [lmap iterm $sinks {[[$iterm getInst] getBBox] yCenter}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? "xCenter" : "yCenter"}]
    set sorted [lsort -command [list apply {{axis a b} {
      expr {[[[$a getInst] getBBox] $axis] - [[[$b getInst] getBBox] $axis]}
    }} $axis] $sinks]
    set half [expr {[llength $sorted] / 2}]
    set near [lrange $sorted 0 [expr {$half - 1}]]
    set far [lrange $sorted $half end]
    set name [$inst getName]_split
    if {[$block findInst $name] ne "NULL"} {
      error "an instance $name is already in the design"
    }
    set clone [odb::dbInst_create $block $mend_master $name]
    set clone_net [odb::dbNet_create $block ${name}_net]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $clone_net
    }
    place_leaf $clone $mend_master $far
    place_leaf $inst $mend_master $near
    puts "eco: [$inst getName] split over [llength $near] and [llength $far] registers, from [format %.1f $worst_slew] ps"
    incr split_buffers
  } else {
    place_leaf $inst [[ord::get_db] findMaster [lindex $leaf_masters [expr {min($position + 1, [llength $leaf_masters] - 1)}]]] $sinks
    puts "eco: [$inst getName] moved to its [llength $sinks] registers, now [[$inst getMaster] getName], from [format %.1f $worst_slew] ps"
    incr mended_buffers
  }
}
puts "eco: $mended_buffers clock leaf buffers moved and sized up, $split_buffers split"

# Size up the parents of the mended leaf buffers
# Each split hangs one more buffer on the parent's net and each sized leaf loads it more, and a
# parent that took several of them slowed all of its leaves by about 30 ps at SS (top run 34).
# A parent takes the next larger clock buffer for each leaf of its net that was mended.
set split_parents [dict create]
foreach leaf $slow_leaves {
  lassign $leaf inst position worst_slew sinks
  set parent [[[$inst findITerm A] getNet] getFirstOutput]
  if {$parent ne "NULL" && [lsearch -exact $leaf_masters [[[$parent getInst] getMaster] getName]] >= 0} {
    dict incr split_parents [[$parent getInst] getName]
  }
}
dict for {name splits} $split_parents {
  set parent [$block findInst $name]
  set old_master [[$parent getMaster] getName]
  set position [expr {min([lsearch -exact $leaf_masters $old_master] + $splits, [llength $leaf_masters] - 1)}]
  $parent swapMaster [[ord::get_db] findMaster [lindex $leaf_masters $position]]
  $parent setPlacementStatus PLACED
  puts "eco: $name sized from $old_master to [[$parent getMaster] getName] for $splits mended leaves"
}

# Speed up the late branches of the core clock tree
# The tree builder balances the branches on its own estimate, and the routed tree reached the
# tap A registers about 60 ps after the east strip's, through buffers of x4 and x6 that drive
# 120 um of spine (top run 34). Going down from the root, a buffer whose registers arrive more
# than CLOCK_LATE_BRANCH after the mean of all and that drives a wire longer than
# CLOCK_LONG_WIRE takes the strongest clock buffer, which the leaves are mended with.
proc clock_subtree_registers {inst registers_name} {
  upvar $registers_name registers
  set name [$inst getName]
  if {[dict exists $registers $name]} {
    return [dict get $registers $name]
  }
  set found {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[[$sink getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $iterm
    } elseif {[$sink findITerm Y] ne "NULL" && [regexp {^BUF} [[$sink getMaster] getName]]} {
      lappend found {*}[clock_subtree_registers $sink registers]
    }
  }
  dict set registers $name $found
  return $found
}
proc clock_mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}
proc clock_wire_length {net} {
  set box [[$net getFirstOutput] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  return [expr {double($x2 - $x1 + $y2 - $y1) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set root_net [[$block findBTerm core_clk] getNet]
set root_buffers [lmap iterm [$root_net getITerms] {
  expr {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
}]
set registers [dict create]
set all_registers {}
foreach root $root_buffers {
  lappend all_registers {*}[clock_subtree_registers $root registers]
}
set mean_arrival [clock_mean_arrival $all_registers]
set strongest [[ord::get_db] findMaster [lindex $leaf_masters end]]
set sped_up 0
set queue $root_buffers
while {[llength $queue] > 0} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set below [dict get $registers [$inst getName]]
  if {[llength $below] == 0} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set late [expr {[clock_mean_arrival $below] - $mean_arrival}]
  set position [lsearch -exact $leaf_masters [[$inst getMaster] getName]]
  if {$late > $CLOCK_LATE_BRANCH && [clock_wire_length $net] > $CLOCK_LONG_WIRE
      && $position >= 0 && $position < [llength $leaf_masters] - 1} {
    set old_master [[$inst getMaster] getName]
    $inst swapMaster $strongest
    $inst setPlacementStatus PLACED
    puts [format "eco: %s sized from %s to %s, its %d registers %.1f ps late" [$inst getName] $old_master \
            [$strongest getName] [llength $below] $late]
    incr sped_up
  }
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $registers [$sink getName]]} {
      lappend queue $sink
    }
  }
}
puts "eco: $sped_up buffers of late clock branches sized up"
# Size up the drivers of nets over their slew or load limit
# The causes of the long nets are mended in the slice's port drivers and the scan enable's
# trunk. The few nets left over a limit get the strongest cell of their driver's kind and
# threshold. Clock nets and the slices' own drivers are left alone.
set db [ord::get_db]
set master_names {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    lappend master_names [$master getName]
  }
}
proc size_slew_drivers {report_file} {
  global db master_names split_nets ECO_SLEW_LIMIT
  set_max_transition $ECO_SLEW_LIMIT [current_design]
  report_check_types -max_slew -max_capacitance -violators -scenes [sta::scenes] > $report_file
  set report [open $report_file]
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
      } elseif {[lsearch -exact $split_nets [get_full_name [get_nets -of_objects $driver]]] < 0} {
        lappend split_nets [get_full_name [get_nets -of_objects $driver]]
      }
    }
  }
  return [llength $sized_drivers]
}

# Split each net whose driver is already the strongest of its kind with a buffer halfway
# The buffer stands between the driver and the mean place of the sinks, which for these nets
# lie in the spine, where rows hold it.
proc split_slow_nets {} {
  global split_nets split_buffers ECO_SPLIT_BUFFER
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach net_name $split_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isBlock]} {
      continue
    }
    set x 0
    set y 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set x [expr {($x / $sinks + [$box xCenter]) / 2.0 / $dbu}]
    set y [expr {($y / $sinks + [$box yCenter]) / 2.0 / $dbu}]
    while {[$block findInst eco_split_buffer_$index] ne "NULL"} {
      incr index
    }
    set buffer [insert_buffer -net $net_name -buffer_cell $ECO_SPLIT_BUFFER -buffer_name eco_split_buffer_$index \
                  -net_name eco_split_net_$index -location [list $x $y]]
    lappend split_buffers [get_full_name $buffer]
    incr index
  }
  set count [llength $split_nets]
  set split_nets {}
  return $count
}
# Hold the split buffers where they stand while the repairs run
# The repairs move cells, and took a split buffer from the middle of its net to one end, which
# left the long wire as it was. The buffers are legalized first and freed again before the
# stage's own legalizing.
proc hold_split_buffers {status} {
  global split_buffers
  set block [ord::get_db_block]
  foreach name $split_buffers {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
  if {$status eq "PLACED"} {
    set split_buffers {}
  }
}
set split_nets {}
set split_buffers {}
set sized [size_slew_drivers $RESULTS_DIR/7_eco_slew_before.rpt]
set split [split_slow_nets]
puts "eco: $sized drivers of nets over their slew limit sized up, $split nets split by a buffer"
detailed_placement
hold_split_buffers FIRM

repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -skip_last_gasp
unset_dont_use $HOLD_BUFFERS

# Keep hold buffers off the fabric reset's paths from pin to pin
# The reset forces three outputs through gates alone. The router reads the hold of these paths
# from the reference pin's clock arrival taken early at the input and late at the output, about
# 35 ps at FF more than the sign-off, which reads one arrival for both (top run 46: +2.4 ps
# against +37.3 ps on the path to ahb_hresp). A hold buffer there costs its whole delay in setup
# (top run 20 lost 31 ps on one; release 1.3 kept 28.8 to 36.8 ps on each path). Every net on
# these paths, the input's own net included, is kept from the hold repair at the ECO's margin,
# which mends the synchronizer's branch as before. A second hold repair then pads only these
# paths, to the smaller PORT_PATH_HOLD_MARGIN, so that a timer without the sign-off's reading,
# such as the flat timing's, still finds them held (top run 46 left them at +2.4 ps there).
# Then a setup repair that only sizes cells (the hook's ECO_SIZING_OPTIONS) gives back some of
# the setup slack that the hold cells took on paths that the first setup repair had left at its
# margin (top runs 47 and 48: the router's worst setup slack from +2.0 to +9.5 ps at SS, hold
# +15.2 ps at FF).
proc port_path_nets {ports} {
  set block [ord::get_db_block]
  # Nets that the ports reach through gates alone, stopping at registers and blocks
  set reached [dict create]
  set queue {}
  foreach port $ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $reached [$net getName]]} {
      continue
    }
    dict set reached [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  # Of these, the nets from which an output port is reached through gates alone
  set kept [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [$net getName]
    if {![dict exists $reached $name] || [dict exists $kept $name]} {
      continue
    }
    dict set kept $name $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
        lappend queue [$in getNet]
      }
    }
  }
  foreach port $ports {
    dict set kept [[[$block findBTerm $port] getNet] getName] 1
  }
  return [get_nets [dict keys $kept]]
}
proc repair_eco_hold {ports} {
  global ECO_HOLD_MARGIN PORT_PATH_HOLD_MARGIN HOLD_REPAIR_OPTIONS
  set kept_nets [port_path_nets $ports]
  puts "eco: [llength $kept_nets] nets on paths from pin to pin kept from hold repair"
  set_dont_touch $kept_nets
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN {*}$HOLD_REPAIR_OPTIONS
  unset_dont_touch $kept_nets
  repair_timing -hold -hold_margin $PORT_PATH_HOLD_MARGIN {*}$HOLD_REPAIR_OPTIONS
}
repair_eco_hold $HOLD_KEPT_PORT_NETS
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -skip_last_gasp {*}$ECO_SIZING_OPTIONS
hold_split_buffers PLACED
puts "eco: [join_regions $block] cells join the region where they stand"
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

# Mend the nets that the routing left over their limits
# Routing the changed nets again detours a few others, so the sizing and splitting are repeated
# on their extracted wires, up to ECO_LIMIT_ROUNDS in all, with hold repaired after each, and
# only the changed cells' nets are routed again.
for {set round 2} {$round <= $ECO_LIMIT_ROUNDS} {incr round} {
  extract_and_read $platform_dir/rcx_patterns.rules $RESULTS_DIR/7_eco_round.spef
  remove_fillers
  global_route -start_incremental
  set sized_again [size_slew_drivers $RESULTS_DIR/7_eco_slew_round_$round.rpt]
  set split_again [split_slow_nets]
  detailed_placement
  hold_split_buffers FIRM
  repair_eco_hold $HOLD_KEPT_PORT_NETS
  hold_split_buffers PLACED
  puts "eco: round $round sized $sized_again drivers and split $split_again nets"
  puts "eco: [join_regions $block] cells join the region where they stand"
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $RESULTS_DIR/7_eco_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  filler_placement $FILL_CELLS
  global_connect
  check_placement -verbose
  if {$sized_again + $split_again == 0} {
    break
  }
}

# Take back the hold buffers that cost setup and that hold no longer needs
# The hold repair reads the clock nets that this stage changed on estimates, and can pad paths
# that the routed tree holds by itself: top run 52 put an HB4 on u_egress.a_data[62], whose
# path then read -18.0 ps of setup at SS and +129 ps of hold at FF with it. On the extracted
# wires, each hold buffer on a path that misses setup at SS is removed, one at a time, while its
# path's hold slack at FF stays above ECO_HOLD_MARGIN with HOLD_TAKE_BACK_RESERVE to spare, which
# covers the delay of the largest hold buffer at FF (62 ps for that HB4xp67). Only the joined
# nets are routed again.
proc hold_buffers_to_take_back {} {
  global ECO_HOLD_MARGIN HOLD_TAKE_BACK_RESERVE HOLD_BUFFERS
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $HOLD_BUFFERS [[$inst getMaster] getName]] < 0} {
      continue
    }
    set output [get_pins [$inst getName]/Y]
    set_scene SS
    set setup [get_property $output slack_max]
    set_scene FF
    set hold [get_property $output slack_min]
    if {$setup < 0 && $hold > $ECO_HOLD_MARGIN + $HOLD_TAKE_BACK_RESERVE} {
      lappend found [list [$inst getName] $setup $hold]
    }
  }
  return $found
}
extract_and_read $platform_dir/rcx_patterns.rules $RESULTS_DIR/7_eco_round.spef
remove_fillers
global_route -start_incremental
set taken_back 0
foreach candidate [hold_buffers_to_take_back] {
  lassign $candidate name setup hold
  set_scene FF
  set hold_now [get_property [get_pins $name/Y] slack_min]
  if {$hold_now <= $ECO_HOLD_MARGIN + $HOLD_TAKE_BACK_RESERVE} {
    continue
  }
  puts [format "eco: hold buffer %s taken back, setup %.1f ps at SS, hold %.1f ps at FF" $name $setup $hold_now]
  remove_buffers $name
  incr taken_back
}
puts "eco: $taken_back hold buffers taken back"
detailed_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $RESULTS_DIR/7_eco_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Bring the buffers between the fabric reset pin and the gates that it forces back to the pin
# Those paths run from pin to pin within the AHB budgets, but the placement took the reset's port
# buffer, and a slew buffer ahead of it, 107 um south towards the slave logic that the buffer also
# drives (top run 57: -23.0 ps of setup in the flat timing, which reads these paths from two
# clock arrivals, and +12.9 ps in top run 60 with the move). Each buffer with one input on the way
# from the pin moves beside the pin and joins the fabric region, and only their nets are routed
# again.
proc forcing_path_buffers {port_name} {
  set block [ord::get_db_block]
  set buffers {}
  set net [[$block findBTerm $port_name] getNet]
  while {true} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $buffers
}
set fabric_group [$block findGroup $FORCED_OUTPUTS_REGION]
remove_fillers
global_route -start_incremental
foreach port_name $FORCING_INPUTS {
  set pin_box [[$block findBTerm $port_name] getBBox]
  foreach inst [forcing_path_buffers $port_name] {
    set old_x [expr {double([[$inst getBBox] xMin]) / [$block getDbUnitsPerMicron]}]
    set old_y [expr {double([[$inst getBBox] yMin]) / [$block getDbUnitsPerMicron]}]
    $inst setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * [[$inst getMaster] getHeight]}]
    $inst setPlacementStatus PLACED
    if {[$inst getGroup] eq "NULL"} {
      $fabric_group addInst $inst
    }
    puts [format "eco: %s moved from (%.1f, %.1f) to the %s pin" [$inst getName] $old_x $old_y $port_name]
  }
}
detailed_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $RESULTS_DIR/7_eco_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Save the database, layout and netlist ahead of extraction
spare_record $block eco
write_db $RESULTS_DIR/7_eco.odb
write_def $RESULTS_DIR/7_eco.def
write_verilog -remove_cells $FILL_CELLS $RESULTS_DIR/7_eco.v

# Report the timing on extracted wires
extract_and_read $platform_dir/rcx_patterns.rules $RESULTS_DIR/7_eco.spef
report_stage $block eco
report_design_area
report_clock_arrivals eco core_clk $RESULTS_DIR/7_eco_clock.rpt
report_slice_balance eco $RESULTS_DIR/7_eco_balance.rpt
report_leaf_distances $block eco $RESULTS_DIR/7_eco_leaf_distance.rpt
report_scene_timing eco $RESULTS_DIR/7_eco_timing.rpt
report_check_types -scenes [sta::scenes] -max_slew -max_capacitance -max_fanout -min_pulse_width \
  -violators > $RESULTS_DIR/7_eco_limits.rpt
report_checks -scene SS -path_delay max -group_path_count 5 > $RESULTS_DIR/7_eco_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 5 > $RESULTS_DIR/7_eco_hold.rpt
