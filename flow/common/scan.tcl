# Scan insertion by database edits

# Return the scan twin of a flop master, or an empty string for other cells
# The kit's scan flops have only QN, so a flop with Q gets a twin whose output is inverted.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[RL])$} $master_name -> edge drive suffix]} {
    return [list SDF${edge}${drive}${suffix} QN]
  }
  if {[regexp {^DFF([HL])Q(x[0-9]+)(_ASAP7_75t_[RL])$} $master_name -> edge drive suffix]} {
    return [list SDF${edge}${drive}${suffix} Q]
  }
  if {[regexp {^DFF} $master_name]} {
    error "flop $master_name has no scan twin in the kit"
  }
  return {}
}

proc scan_is_flop {master_name} {
  return [regexp {^SDF[HL]x[0-9]+_ASAP7} $master_name]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of_port {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Swap every flop for its scan twin, keep its name, place and group, and tie its enable
proc scan_swap_flops {block scan_enable_net inverter_name} {
  set db [ord::get_db]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      continue
    }
    lassign $twin twin_name output_pin
    set twin_master [$db findMaster $twin_name]
    if {$twin_master eq "NULL"} {
      error "scan twin $twin_name of [$inst getName] is not in the kit"
    }

    # Note the connections, then rebuild the instance under its own name
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin_master $name]
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }

    foreach pin {D CLK} {
      if {[dict exists $nets $pin]} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net

    # Restore a true output through an inverter
    if {$output_pin eq "QN"} {
      if {[dict exists $nets QN]} {
        [$scan_inst findITerm QN] connect [dict get $nets QN]
      }
    } elseif {[dict exists $nets Q]} {
      set inverter [odb::dbInst_create $block [$db findMaster $inverter_name] ${name}_scan_inverter]
      set inverted_net [odb::dbNet_create $block ${name}_scan_qn]
      [$scan_inst findITerm QN] connect $inverted_net
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect [dict get $nets Q]
      incr inverted
    }
    incr swapped
  }
  puts "scan: swapped $swapped flops for scan twins, $inverted with an output inverter"
  return $swapped
}

# Check that every clock gate holds the scan enable on its test enable
proc scan_check_clock_gates {block scan_enable_net} {
  set gates 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable_net} {
      $test_enable disconnect
      $test_enable connect $scan_enable_net
      puts "scan: tied the test enable of [$inst getName] to [$scan_enable_net getName]"
    }
    incr gates
  }
  puts "scan: $gates clock gates hold the scan enable"
}

# Find the first stage of each synchronizer and the second stage that it feeds
proc scan_synchronizer_pairs {flops pattern} {
  set pairs [dict create]
  foreach inst $flops {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm D] getNet]
    for {set step 0} {$step < 3 && $net ne "NULL"} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      set driver_master [[$driver_inst getMaster] getName]
      if {[scan_is_flop $driver_master]} {
        if {[string match $pattern [$driver_inst getName]]} {
          dict set pairs [$driver_inst getName] $inst
        }
        break
      }
      if {![regexp {^(INV|BUF)} $driver_master]} {
        break
      }
      set net [[$driver_inst findITerm A] getNet]
    }
  }
  return $pairs
}

# Order flops along a serpentine through horizontal bands, one band a chain
# Chains start at the west end of the north edge and end at its east end, so each band is
# crossed west to east over an odd number of rows.
proc scan_order_chains {flops chain_count band_rows pairs} {
  set seconds [dict create]
  foreach first [dict keys $pairs] {
    dict set seconds [[dict get $pairs $first] getName] 1
  }
  set items {}
  foreach inst $flops {
    if {[dict exists $seconds [$inst getName]]} {
      continue
    }
    lassign [inst_centre $inst] x y
    lappend items [list $inst $x $y]
  }
  set items [lsort -integer -decreasing -index 2 $items]

  set chains {}
  set total [llength $items]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first_item [expr {$chain * $total / $chain_count}]
    set last_item [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $items $first_item $last_item]
    set order {}
    set band_total [llength $band]
    for {set row 0} {$row < $band_rows} {incr row} {
      set row_items [lrange $band [expr {$row * $band_total / $band_rows}] \
                         [expr {($row + 1) * $band_total / $band_rows - 1}]]
      set direction [expr {$row % 2 == 0 ? "-increasing" : "-decreasing"}]
      foreach item [lsort -integer $direction -index 1 $row_items] {
        set inst [lindex $item 0]
        lappend order $inst
        if {[dict exists $pairs [$inst getName]]} {
          lappend order [dict get $pairs [$inst getName]]
        }
      }
    }
    lappend chains $order
  }
  return $chains
}

# Return the links of flops, each the pin where a chain enters and the pin where it leaves
proc scan_flop_links {insts} {
  return [lmap inst $insts {list [$inst findITerm SI] [$inst findITerm QN]}]
}

# Find the clock port that reaches a clock pin through buffers and clock gates
proc scan_clock_source {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    set input [expr {[regexp {^ICG} [[$driver_inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$driver_inst findITerm $input] eq "NULL"} {
      break
    }
    set net [[$driver_inst findITerm $input] getNet]
  }
  error "no clock port reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Insert a lockup latch, open while the launching clock is low, and return its link
proc scan_lockup_latch {block master_name clock_net name location} {
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$latch findITerm CLK] connect $clock_net
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return [list [$latch findITerm D] [$latch findITerm Q]]
}

# Wire each chain from its scan input port through its links to a buffer on its scan output port
# A link that a tie-off held is freed from it first. A hardened block's scan input gets a buffer
# of its own, because a timing model cannot see two of its inputs driven by one net.
proc scan_connect_chains {block chains in_port out_port buffer_name} {
  set db [ord::get_db]
  set buffer_master [$db findMaster $buffer_name]
  set index 0
  foreach chain $chains {
    set in_net [net_of_port $block "${in_port}\[$index\]"]
    foreach iterm [$in_net getITerms] {
      if {[$iterm isInputSignal]} {
        error "scan input ${in_port}\[$index\] already drives [[$iterm getInst] getName]"
      }
    }
    set previous $in_net
    foreach link $chain {
      lassign $link input output
      set old_net [$input getNet]
      if {$old_net ne "NULL"} {
        $input disconnect
        scan_remove_unloaded_ties $old_net
      }
      set inst [$input getInst]
      if {[[$inst getMaster] isBlock]} {
        set name "[$inst getName]_[[$input getMTerm] getName]_buffer"
        regsub -all {[][]} $name _ name
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set buffered [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $buffered
        set pin_box [$input getBBox]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        set previous $buffered
      }
      $input connect $previous
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[[$output getInst] getName]_[[$output getMTerm] getName]_scan"]
        $output connect $previous
      }
    }

    # Free the scan output port from its tie-off and drive it from a buffer
    set out_bterm [$block findBTerm "${out_port}\[$index\]"]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
      $out_bterm disconnect
      scan_remove_unloaded_ties $old_net
    }
    set out_net [odb::dbNet_create $block "${out_port}_${index}_scan"]
    $out_bterm connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "${out_port}_buffer_${index}"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set first [[lindex $chain 0 0] getInst]
    set last [[lindex $chain end 1] getInst]
    $buffer setLocation {*}[inst_centre $last]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "scan: chain $index has [llength $chain] links, from [$first getName] to [$last getName]"
    incr index
  }
}

# Tell whether a net reaches an instance, directly or through buffers
proc scan_net_reaches {net target} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $target} {
        return 1
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Find the net that feeds a flop's data input, behind any buffers
proc scan_data_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# List the flops that share their data source with another flop, and so switch as one
proc scan_twin_registers {flops} {
  set sources [dict create]
  foreach inst $flops {
    dict lappend sources [scan_data_source $inst] [$inst getName]
  }
  set twins {}
  dict for {source names} $sources {
    if {$source ne "NULL" && [llength $names] > 1} {
      lappend twins {*}$names
    }
  }
  return $twins
}

# Move each block's scan input ahead of a flop that already drives that block, or that has a
# twin register, which may drive another scan input of the block
# A timing model of the block cannot know that two of its inputs switch as one.
proc scan_separate_block_inputs {links first_stages twin_registers} {
  for {set index 1} {$index < [llength $links]} {incr index} {
    set block_inst [[lindex $links $index 0] getInst]
    if {![[$block_inst getMaster] isBlock]} {
      continue
    }
    set position $index
    while {$position > 0} {
      lassign [lindex $links [expr {$position - 1}]] before_input before_output
      set before_inst [$before_output getInst]
      set splits_pair [expr {$position > 1
                             && [[[lindex $links [expr {$position - 2}] 1] getInst] getName] in $first_stages}]
      if {![scan_net_reaches [$before_output getNet] $block_inst] && !$splits_pair
          && [$before_inst getName] ni $twin_registers} {
        break
      }
      set links [lreplace $links [expr {$position - 1}] $position \
                   [lindex $links $position] [lindex $links [expr {$position - 1}]]]
      incr position -1
    }
  }
  return $links
}

proc scan_remove_unloaded_ties {net} {
  if {[$net getBTermCount] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Split sinks in two at the median of their wider spread until each group fits the fanout
proc scan_split_sinks {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_split_sinks [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [scan_split_sinks [lrange $sorted $half end] $fanout]]
}

# Give the place of a sink: a cell's centre, or the pin itself on a hardened block
proc sink_location {iterm} {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    return [inst_centre [$iterm getInst]]
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Build a buffer tree on a high-fanout net, level by level, from clusters of nearby sinks
# The buffers are kept from removal, because timing-driven placement strips buffers from nets
# that carry no timing, as the scan enable under case analysis.
proc scan_buffer_tree {block net buffer_name fanout prefix} {
  set master [[ord::get_db] findMaster $buffer_name]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [list $iterm {*}[sink_location $iterm]]
    }
  }
  set level 0
  set tree_buffers {}
  while {[llength $items] > 1} {
    set next_items {}
    set group_index 0
    foreach group [scan_split_sinks $items $fanout] {
      set name "${prefix}_${level}_${group_index}"
      set buffer [odb::dbInst_create $block $master $name]
      set group_net [odb::dbNet_create $block "${name}_net"]
      set x 0
      set y 0
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $group_net
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      [$buffer findITerm Y] connect $group_net
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend tree_buffers $buffer
      lappend next_items [list [$buffer findITerm A] $x $y]
      incr group_index
    }
    set items $next_items
    incr level
  }
  foreach buffer $tree_buffers {
    $buffer setDoNotTouch 1
  }
  puts "scan: [$net getName] drives [llength $tree_buffers] buffers in $level levels"
  return [llength $tree_buffers]
}
