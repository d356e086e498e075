# Metal-only ECO on the routed top

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/finish_settings.tcl
source $flow_dir/top/slice_views.tcl
source $flow_dir/top/clock_balance.tcl
source $flow_dir/top/eco_spares_settings.tcl

read_db $ECO_START_DB
set ::clock_tree_built 1
read_mode_constraints $TIMING_MODES
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Note every start cell and the pins of every start net
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}
puts "eco: [dict size $start_cells] start cells, [dict size $start_pins] start signal nets"

# Read the spare mapping
set handle [open $ECO_MAPPING]
set rows {}
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    error "eco: cannot read mapping line '$line'"
  }
  if {[lindex $fields 0] eq "kind"} {
    continue
  }
  lappend rows $fields
}
close $handle
puts "eco: [llength $rows] pins in the spare mapping"

# Connect each mapped pin to its net
# A net named eco_* is made by the ECO, and any other name must be a start net, so that a
# mistyped name stops the stage instead of making a net.
set used_spares {}
foreach row $rows {
  lassign $row kind inst_name pin_name net_name function
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  if {$kind eq "spare"} {
    if {![string match spare_* $inst_name]} {
      error "eco: $inst_name is not a spare"
    }
    if {[lsearch -exact $used_spares $inst_name] < 0} {
      lappend used_spares $inst_name
    }
  } elseif {$kind eq "cell"} {
    if {[string match spare_* $inst_name]} {
      error "eco: spare $inst_name listed as a cell"
    }
  } else {
    error "eco: unknown kind '$kind' for $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "eco: no start net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    continue
  }
  if {$old ne "NULL" && [$old getSigType] eq "CLOCK"} {
    error "eco: $inst_name/$pin_name is on the clock net [$old getName]"
  }
  # Lift the spares' and nets' dont_touch for the edit alone
  set touched [list $inst {*}[expr {$old eq "NULL" ? {} : [list $old]}] $net]
  set kept [lmap object $touched {expr {[$object isDoNotTouch] ? $object : [continue]}}]
  foreach object $kept {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $kept {
    $object setDoNotTouch 1
  }
}
puts "eco: [llength $used_spares] spares used"

# Find the nets whose pins changed
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
puts "eco: [llength $changed] nets changed"

# Check that the changed nets keep off the frozen layers and the clock
# A changed net loses its wires, so one with metal on a layer that the mask set keeps would
# change that mask.
set allowed_layers {}
for {set level $ECO_BOTTOM_LEVEL} {$level <= $ECO_TOP_LEVEL} {incr level} {
  lappend allowed_layers M$level
}
proc wire_layers {wire} {
  set layers {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict set layers [$layer getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}
set frozen_nets {}
foreach net $changed {
  if {[$net getSigType] eq "CLOCK"} {
    error "eco: clock net [$net getName] changed"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach layer [wire_layers $wire] {
    if {$layer ni $allowed_layers && $layer ne "M1"} {
      lappend frozen_nets "[$net getName] ($layer)"
    }
  }
}
if {[llength $frozen_nets] > 0} {
  error "eco: changed nets with wires on frozen layers: [join [lsort -unique $frozen_nets] {, }]"
}

# Write the changed nets, with their start and final pins
set handle [open $RESULTS_DIR/8_eco_changed_nets.txt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $changed] {
  set name [$net getName]
  set before [expr {[dict exists $start_pins $name] ? [llength [dict get $start_pins $name]] : "new"}]
  puts $handle [format "%s\t%s\t%d" $name $before [llength [net_pins $net]]]
}
close $handle

# Write the used spares and changed nets for the ECO's picture
set handle [open $RESULTS_DIR/8_eco_marked.txt w]
foreach name [lsort $used_spares] {
  puts $handle "cell $name"
}
foreach net $changed {
  puts $handle "net [$net getName]"
}
close $handle

# Take the wires off the changed nets
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Hold every other routed net as special wiring of its own shapes
# Neither router moves special wiring, so the nets that the ECO keeps are detached from their
# wires while the changed nets are routed, stand in as special wires, and get their own wires
# back afterwards.
proc hold_wires {block} {
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] \
          [expr {[$box yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special]
  }
  return $held
}
set held [hold_wires $block]
puts "eco: [llength $held] routed nets held"

# Keep the new wires at the clock nets' own spacing
# A held clock wire keeps only the layer's spacing, so a new wire could run beside a trunk at
# half its rule's spacing and add to its load. Each clock shape on the ECO's layers near the
# changed nets is covered by a blockage widened by the rule's extra spacing, or by
# ECO_CLOCK_KEEPOUT where that is more, which only the changed nets' route sees. At the rule's
# spacing alone, new wires still added up to 0.8 fF to 29 clock nets (ECO run 14). The gated
# clock nets behind the configuration's clock gates have no rule and are held as they are,
# since a keep-out round them too shut in the spares' pins (ECO run 16).
set reach [expr {round($ECO_BLOCKAGE_REACH * [$block getDbUnitsPerMicron])}]
set areas {}
foreach net $changed {
  set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  if {[llength $boxes] == 0} {
    continue
  }
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend areas [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
}
proc in_areas {areas x1 y1 x2 y2} {
  foreach area $areas {
    lassign $area ax1 ay1 ax2 ay2
    if {$x1 < $ax2 && $x2 > $ax1 && $y1 < $ay2 && $y2 > $ay1} {
      return 1
    }
  }
  return 0
}
set clock_keepout [expr {round($ECO_CLOCK_KEEPOUT * [$block getDbUnitsPerMicron])}]
set blockages {}
foreach entry $held {
  lassign $entry net wire special
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  foreach box [$special getWires] {
    if {[$box isVia]} {
      continue
    }
    set layer [$box getTechLayer]
    if {[$layer getName] ni $allowed_layers} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      continue
    }
    set extra [expr {max([$layer_rule getSpacing] - [$layer getSpacing], $clock_keepout)}]
    if {![in_areas $areas [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      continue
    }
    lappend blockages [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $extra}] \
      [expr {[$box yMin] - $extra}] [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]]
  }
}
puts "eco: [llength $blockages] blockages keep the clock wires' spacing"

# Keep the long new wires apart from the held ones
# A new wire at the layer's spacing beside a held net adds to that net's coupling, and the
# untouched paths through weak drivers nearby lost up to 14 ps in sign-off (ECO run 11). The
# changed nets' wires on ECO_SPACED_LAYERS, where they run long, keep ECO_SPACING_FACTOR times
# the layer's spacing. On every layer the changed nets' pins left the router hundreds of
# violations around them (ECO run 12).
create_ndr -name eco_spacing -spacing [list $ECO_UNSPACED_BELOW *1 $ECO_SPACED_LAYERS *$ECO_SPACING_FACTOR \
  $ECO_UNSPACED_ABOVE *1] -width *1
foreach net $changed {
  assign_ndr -ndr eco_spacing -net [$net getName]
}

# Route the changed nets on the ECO's layers
set_routing_layers -signal M$ECO_BOTTOM_LEVEL-M$ECO_TOP_LEVEL -clock $CLOCK_LAYERS
proc route_changed {round} {
  global RESULTS_DIR ECO_BOTTOM_LEVEL ECO_TOP_LEVEL ECO_ROUTE_ITERATIONS
  global_route -congestion_report_file $RESULTS_DIR/8_eco_congestion_$round.rpt
  detailed_route -output_drc $RESULTS_DIR/8_eco_drc_$round.rpt -bottom_routing_layer M$ECO_BOTTOM_LEVEL \
    -top_routing_layer M$ECO_TOP_LEVEL -droute_end_iter $ECO_ROUTE_ITERATIONS -verbose 1
}

# Read the violations that name a changed net
# A violation between two held shapes, or a held shape and a blockage, is no fault of the new
# wires and goes away with the blockages.
proc changed_violations {file names} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set found {}
  for {set index 0} {$index + 2 < [llength $lines]} {incr index} {
    if {![string match "violation type:*" [lindex $lines $index]]} {
      continue
    }
    set sources [regexp -all -inline {net:(\S+)} [lindex $lines [expr {$index + 1}]]]
    set nets [lmap {match name} $sources {expr {[dict exists $names $name] ? $name : [continue]}}]
    if {[llength $nets] == 0} {
      continue
    }
    if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} \
        [lindex $lines [expr {$index + 2}]] -> x1 y1 x2 y2 layer]} {
      error "eco: cannot read the violation at line [expr {$index + 3}] of $file"
    }
    lappend found [list [lsort -unique $nets] $x1 $y1 $x2 $y2 $layer]
  }
  return $found
}

# Route again around the spots where a new wire is left in a violation
# The spine is full on the lowest layers, and a new wire that dives there among held wires
# can be left with a spacing fault that no iteration mends (ECO run 3). Each such spot is
# blocked on M2 to M4 for the changed nets alone, and the nets in it are routed again.
set changed_names [dict create]
foreach net $changed {
  dict set changed_names [$net getName] 1
}
set dbu [$block getDbUnitsPerMicron]
set spot [expr {round($ECO_MEND_SPOT * $dbu)}]
route_changed 1
for {set round 2} {$round <= $ECO_MEND_ROUNDS + 1} {incr round} {
  set found [changed_violations $RESULTS_DIR/8_eco_drc_[expr {$round - 1}].rpt $changed_names]
  puts "eco: route [expr {$round - 1}] leaves [llength $found] violations on changed nets"
  if {[llength $found] == 0} {
    break
  }
  if {$round > $ECO_MEND_ROUNDS} {
    error "eco: violations on changed nets left after $ECO_MEND_ROUNDS rounds"
  }
  set again [dict create]
  foreach item $found {
    lassign $item nets x1 y1 x2 y2
    set box [list [expr {round($x1 * $dbu) - $spot}] [expr {round($y1 * $dbu) - $spot}] \
      [expr {round($x2 * $dbu) + $spot}] [expr {round($y2 * $dbu) + $spot}]]
    foreach level {2 3 4} {
      lappend blockages [odb::dbObstruction_create $block [$tech findLayer M$level] {*}$box]
    }
    foreach name $nets {
      dict set again $name 1
    }
  }
  foreach name [dict keys $again] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $round routes [dict size $again] nets again around [llength $found] spots"
  route_changed $round
}
file copy -force $RESULTS_DIR/8_eco_drc_[expr {$round - 1}].rpt $RESULTS_DIR/8_eco_drc.rpt

# Give the held nets their wires back
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
foreach entry $held {
  lassign $entry net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}
set unrouted [lmap net $changed {expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1 ? [$net getName] : [continue]}}]
if {[llength $unrouted] > 0} {
  error "eco: changed nets left unrouted: [join $unrouted {, }]"
}
check_antennas -report_file $RESULTS_DIR/8_eco_antennas.rpt

# Check that no cell was added, removed, moved or resized
set moved 0
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] x y orient master
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
puts "eco: cells added $added, removed $removed, moved $moved, resized $resized"
if {$added + $removed + $moved + $resized > 0} {
  error "eco: the base layers changed"
}

# Save the database, layout and netlist ahead of extraction
# The database keeps the routing layers, so the release's are set again first.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
write_db $RESULTS_DIR/8_eco.odb
write_def $RESULTS_DIR/8_eco.def
write_verilog -remove_cells $FILL_CELLS $RESULTS_DIR/8_eco.v

# Report the timing on extracted wires
extract_and_read $platform_dir/rcx_patterns.rules $RESULTS_DIR/8_eco.spef
report_stage $block "eco spares"
report_clock_arrivals "eco spares" core_clk $RESULTS_DIR/8_eco_clock.rpt
report_clock_arrivals "eco spares" hclk $RESULTS_DIR/8_eco_clock_hclk.rpt
report_slice_balance "eco spares" $RESULTS_DIR/8_eco_balance.rpt
report_scene_timing "eco spares" $RESULTS_DIR/8_eco_timing.rpt
report_check_types -scenes [sta::scenes] -max_slew -max_capacitance -max_fanout -min_pulse_width \
  -violators > $RESULTS_DIR/8_eco_limits.rpt
report_checks -scene SS -path_delay max -group_path_count 5 > $RESULTS_DIR/8_eco_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 5 > $RESULTS_DIR/8_eco_hold.rpt

# Report the new paths
set new_pins {}
foreach name $used_spares {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
      lappend new_pins [sta::db_to_sta_pin $iterm]
    }
  }
}
set report $RESULTS_DIR/8_eco_new_paths.rpt
close [open $report w]
foreach scene {SS FF} {
  foreach delay {max min} {
    report_checks -scene $scene -path_delay $delay -through $new_pins -group_path_count 3 \
      -format full_clock_expanded >> $report
  }
}
