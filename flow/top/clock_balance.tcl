# Clock balance between the top's registers and the slices

# Give the mean of the early and late arrival of a rising clock at a pin, in ps
proc rising_arrival {pin scene} {
  sta::with_output_to_variable report {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# List the slice instances of the block
proc slice_instances {block} {
  global SLICE_MASTER
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $SLICE_MASTER} {
      lappend slices $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
}

# Print, for each corner, the slices' register arrival (pin arrival plus insertion delay) against
# the mean arrival at the top's own registers
proc report_slice_balance {stage file} {
  set block [ord::get_db_block]
  set handle [open $file w]
  dict for {scene pins} [::clock_arrival::sinks core_clk] {
    if {[string match *_* $scene]} {
      continue
    }
    set pins [dict filter $pins script {pin time} {
      expr {![[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]}
    }]
    set top_mean [::clock_arrival::mean $pins]
    lassign [slice_insertion_delay $scene] insertion origin
    set offsets {}
    foreach slice [slice_instances $block] {
      set pin_arrival [rising_arrival [get_pins [$slice getName]/core_clk] $scene]
      set offset [expr {$pin_arrival + $insertion - $top_mean}]
      lappend offsets $offset
      set line [format "%s: %s at %s: pin %.1f ps + insertion %.1f ps = %.1f ps, %+.1f ps from the top's mean %.1f ps" \
                  $stage [$slice getName] $scene $pin_arrival $insertion [expr {$pin_arrival + $insertion}] \
                  $offset $top_mean]
      puts $line
      puts $handle $line
    }
    set line [format "%s: slices at %s lie %+.1f to %+.1f ps from the top's registers (insertion delay from the %s)" \
                $stage $scene [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $origin]
    puts $line
    puts $handle $line
  }
  close $handle
}

# Give the mean arrival of a clock at the top's own registers at a corner, in ps
proc register_mean_arrival {clock corner} {
  set block [ord::get_db_block]
  set pins [dict get [::clock_arrival::sinks $clock] $corner]
  set pins [dict filter $pins script {pin time} {
    expr {![[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]}
  }]
  return [::clock_arrival::mean $pins]
}

# Put buffers between a clock port and its tree until the clock reaches its registers no earlier
# than a target, less half a buffer's delay, at a corner
# The buffers stand at the tree's first cell and are kept from later repairs.
proc delay_clock_root {port master_name target corner prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set port_net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} {
    error "clock port $port drives nothing"
  }
  set arrival [register_mean_arrival $port $corner]
  if {$arrival >= $target} {
    puts [format "clock balance: %s reaches its registers at %.1f ps at %s, no earlier than %.1f ps" \
            $port $arrival $corner $target]
    return 0
  }
  set root_box [[[lindex $loads 0] getInst] getBBox]
  set tree_net [odb::dbNet_create $block ${prefix}_net]
  $tree_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tree_net
  }

  # Add one buffer at a time at the port end of the chain
  set count 0
  set chain {}
  set step 0.0
  set before $arrival
  while {$arrival + $step / 2 < $target} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$count]
    set buffer_net [odb::dbNet_create $block ${prefix}_${count}_net]
    $buffer_net setSigType CLOCK
    set chain_input [lindex [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {$count == 0} {
      [$buffer findITerm Y] connect $tree_net
    } else {
      $chain_input disconnect
      $chain_input connect $buffer_net
      [$buffer findITerm Y] connect $buffer_net
    }
    [$buffer findITerm A] connect $port_net
    $buffer setLocation [$root_box xMin] [$root_box yMin]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
    incr count
    # Legalize before measuring: the rows beside the tree's first cell are full, and the
    # legalizer can take a buffer far from it, which lengthens the chain's wires
    detailed_placement
    estimate_parasitics -placement
    set previous $arrival
    set arrival [register_mean_arrival $port $corner]
    set step [expr {$arrival - $previous}]
    if {$count > 64} {
      error "$port still reaches its registers at $arrival ps after 64 buffers, short of $target ps"
    }
  }
  foreach buffer $chain {
    $buffer setDoNotTouch 1
    $buffer setPlacementStatus FIRM
  }
  puts [format "clock balance: %d %s ahead of the %s tree move its registers from %.1f to %.1f ps at %s, aiming at %.1f ps" \
          $count $master_name $port $before $arrival $corner $target]
  return $count
}

# Drive the slices' clock pins from a trunk of kept buffers on the spine, built ahead of the tree
# The tree builder delays the top's registers to the latest slice register, so the trunk reaches
# the four columns of slice pins early and close together. One buffer between the two inner
# columns drives a buffer at each inner column, and each of these drives the leaf of its own
# column and that of the outer column beside it; each leaf drives the slices above and below the
# spine in its column. The builder takes the trunk's input as a sink with the trunk's delay and
# the slices' insertion delay behind it.
proc build_slice_clock_trunk {block port masters prefix} {
  global SLICE_MASTER
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm $port] getNet]
  set columns [dict create]
  set y_sum 0.0
  set pins 0
  foreach slice [slice_instances $block] {
    set iterm [$slice findITerm $port]
    if {$iterm eq "NULL" || [$iterm getNet] ne $port_net} {
      error "[$slice getName] does not take $port from its port"
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend columns [expr {round(double($x) / $dbu)}] $iterm
    set y_sum [expr {$y_sum + $y}]
    incr pins
  }
  set xs [lsort -integer [dict keys $columns]]
  if {[llength $xs] != 4} {
    error "the slices' $port pins stand in [llength $xs] columns, not 4"
  }
  set spine_y [expr {$y_sum / $pins / $dbu}]
  set cells {}
  set make {{name master x input} {
    upvar block block db db dbu dbu spine_y spine_y cells cells
    set master_cell [$db findMaster $master]
    if {$master_cell eq "NULL"} {
      error "no cell $master"
    }
    set inst [odb::dbInst_create $block $master_cell $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($spine_y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $input
    lappend cells $inst
    return $net
  }}
  lassign $xs west inner_west inner_east east
  set trunk_net [apply $make ${prefix}_trunk [dict get $masters trunk] \
                   [expr {($inner_west + $inner_east) / 2.0}] $port_net]
  set west_net [apply $make ${prefix}_west [dict get $masters inner] $inner_west $trunk_net]
  set east_net [apply $make ${prefix}_east [dict get $masters inner] $inner_east $trunk_net]
  foreach x $xs parent [list $west_net $west_net $east_net $east_net] \
    kind {outer_leaf inner_leaf inner_leaf outer_leaf} index {0 1 2 3} {
    set leaf_net [apply $make ${prefix}_leaf_$index [dict get $masters $kind] $x $parent]
    foreach iterm [dict get $columns $x] {
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }
  detailed_placement
  foreach inst $cells {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
    set location [$inst getLocation]
    puts [format "clock balance: %s (%s) at %.1f %.1f um" [$inst getName] [[$inst getMaster] getName] \
            [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
  }
  return $cells
}

# Fix the cells of the clock networks in place and return them
# These are the cells that drive a clock net: tree buffers, clock gates and the delay chain.
proc lock_clock_tree_cells {block} {
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend cells $inst
    }
  }
  return $cells
}
