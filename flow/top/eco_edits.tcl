# Database edits of a functional ECO

# Escape the brackets of a flat name as the database does for the names that it reads
proc eco_escape {name} {
  return [regsub -all {(?:\\)?([][])} $name {\\\1}]
}

# Find or make the net that a spec of the ECO netlist names
# new:NAME is a net of the patch, made on first use, whose name no cell of the patch takes; pin:CELL:PIN and old:CELL:PIN are the net
# on an existing cell's pin, and port:NAME the net of an input port.
proc eco_net {block spec} {
  set kind [lindex [split $spec :] 0]
  set rest [string range $spec [expr {[string length $kind] + 1}] end]
  switch -- $kind {
    new {
      set rest [eco_escape $rest]
      if {[string index $rest 0] eq "_"} {
        set name eco$rest
      } elseif {[string match eco_* $rest]} {
        set name ${rest}_net
      } else {
        set name eco_$rest
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
      }
      return $net
    }
    pin - old {
      set colon [string last : $rest]
      set inst [$block findInst [string range $rest 0 [expr {$colon - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no cell [string range $rest 0 [expr {$colon - 1}]] in the start database"
      }
      set iterm [$inst findITerm [string range $rest [expr {$colon + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $spec has no net"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $rest]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no connected port $rest"
      }
      return [$bterm getNet]
    }
  }
  error "eco: unknown net spec $spec"
}

# Add the cells, connect them, then move the re-driven pins to their new nets
# Cells of the patch whose names the start database may already use take an eco prefix;
# registers keep their names.
proc eco_add_cells {block entries redrive} {
  global db
  set resolved {}
  foreach entry $entries {
    lassign $entry name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no cell $master_name in the kit"
    }
    set inst_name [eco_escape [expr {[string index $name 0] eq "_" ? "eco$name" : $name}]]
    if {[$block findInst $inst_name] ne "NULL"} {
      error "eco: a cell $inst_name is already in the database"
    }
    set nets {}
    foreach {pin spec} $connections {
      lappend nets $pin [eco_net $block $spec]
    }
    lappend resolved [list $inst_name $master $nets]
  }
  set moved {}
  foreach item $redrive {
    lassign $item name pin spec
    lappend moved [list [[$block findInst $name] findITerm $pin] $spec]
  }
  set added {}
  foreach item $resolved {
    lassign $item inst_name master nets
    set inst [odb::dbInst_create $block $master $inst_name]
    foreach {pin net} $nets {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
      }
      $iterm connect $net
    }
    lappend added $inst
  }
  foreach item $moved {
    lassign $item iterm spec
    $iterm disconnect
    $iterm connect [eco_net $block $spec]
  }
  return $added
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

proc eco_cells_matching {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc eco_set_place {inst point} {
  $inst setLocation [expr {[lindex $point 0] - [[$inst getMaster] getWidth] / 2}] \
    [expr {[lindex $point 1] - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Find the window nearest a point whose rows are free enough for the counters
# The rows are binned, and each window of bins whose cells fill under ECO_FREE_FILL of it is a
# candidate. Macros count as full.
proc eco_free_point {block target} {
  global ECO_FREE_BIN ECO_FREE_WINDOW ECO_FREE_FILL dbu
  set core [$block getCoreArea]
  set bin [expr {round($ECO_FREE_BIN * $dbu)}]
  set columns [expr {[$core dx] / $bin}]
  set rows [expr {[$core dy] / $bin}]
  set area [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [is_physical_only [$inst getMaster]]} {
      continue
    }
    set box [$inst getBBox]
    for {set column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]} {$column <= min($columns - 1, ([$box xMax] - [$core xMin]) / $bin)} {incr column} {
      for {set row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]} {$row <= min($rows - 1, ([$box yMax] - [$core yMin]) / $bin)} {incr row} {
        set x1 [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
        set x2 [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
        set y1 [expr {max([$box yMin], [$core yMin] + $row * $bin)}]
        set y2 [expr {min([$box yMax], [$core yMin] + ($row + 1) * $bin)}]
        if {$x2 > $x1 && $y2 > $y1} {
          dict incr area "$column $row" [expr {($x2 - $x1) * ($y2 - $y1)}]
        }
      }
    }
  }
  set best {}
  set best_distance 1e18
  for {set column 0} {$column + $ECO_FREE_WINDOW <= $columns} {incr column} {
    for {set row 0} {$row + $ECO_FREE_WINDOW <= $rows} {incr row} {
      set used 0.0
      for {set i 0} {$i < $ECO_FREE_WINDOW} {incr i} {
        for {set j 0} {$j < $ECO_FREE_WINDOW} {incr j} {
          set key "[expr {$column + $i}] [expr {$row + $j}]"
          if {[dict exists $area $key]} {
            set used [expr {$used + [dict get $area $key]}]
          }
        }
      }
      if {$used / (double($bin) * $bin * $ECO_FREE_WINDOW * $ECO_FREE_WINDOW) > $ECO_FREE_FILL} {
        continue
      }
      set centre [list [expr {[$core xMin] + round(($column + $ECO_FREE_WINDOW / 2.0) * $bin)}] \
                       [expr {[$core yMin] + round(($row + $ECO_FREE_WINDOW / 2.0) * $bin)}]]
      if {[eco_distance $centre $target] < $best_distance} {
        set best $centre
        set best_distance [eco_distance $centre $target]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no window fills under $ECO_FREE_FILL"
  }
  return $best
}

# Place the new registers where the settings put them
proc eco_place_registers {block names} {
  global db ECO_COUNTER_MASTER ECO_COUNTER_PATTERN ECO_COUNTER_NEIGHBOURS ECO_EVENT_SOURCE ECO_EVENT_STAGES dbu
  set read_stage [eco_centroid [lmap inst [eco_cells_matching $block $ECO_COUNTER_NEIGHBOURS] {eco_centre $inst}]]
  set source [eco_centroid [lmap inst [eco_cells_matching $block $ECO_EVENT_SOURCE] {eco_centre $inst}]]
  set counters [eco_free_point $block $read_stage]
  puts [format "eco: counters at %.1f %.1f um" [expr {double([lindex $counters 0]) / $dbu}] [expr {double([lindex $counters 1]) / $dbu}]]
  set placed 0
  foreach name $names {
    if {[string match $ECO_COUNTER_PATTERN $name]} {
      [$block findInst $name] swapMaster [$db findMaster $ECO_COUNTER_MASTER]
      eco_set_place [$block findInst $name] $counters
      incr placed
    }
  }

  # Split the run from the source to the read stage evenly, within each stage's region
  set stages [llength $ECO_EVENT_STAGES]
  set index 0
  foreach stage $ECO_EVENT_STAGES {
    lassign $stage pattern region_name
    incr index
    set fraction [expr {double($index) / ($stages + 1)}]
    set x [expr {[lindex $source 0] + $fraction * ([lindex $read_stage 0] - [lindex $source 0])}]
    set region [$block findRegion $region_name]
    if {$region eq "NULL"} {
      error "eco: no region $region_name"
    }
    set box [lindex [$region getBoundaries] 0]
    set inset [expr {round(2.0 * $dbu)}]
    set x [expr {round(max([$box xMin] + $inset, min([$box xMax] - $inset, $x)))}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts [format "eco: %s at %.1f %.1f um in region %s" $pattern [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $region_name]
    foreach name $names {
      if {[string match $pattern $name]} {
        eco_set_place [$block findInst $name] [list $x $y]
        incr placed
      }
    }
  }
  if {$placed != [llength $names]} {
    error "eco: [expr {[llength $names] - $placed}] new registers have no place in the settings"
  }
}

# Place of the other end of each pin's net: its driver for a wide net, else the mean of its pins
proc eco_pin_targets {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [dict exists $placed [$other_inst getName]]} {
        lappend others $other
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if {$ok} {
        lappend points [list $x $y]
      }
    }
    if {[llength $others] == 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {[llength $others] > 16 && $driver ne "NULL" && [$driver getInst] ne $inst} {
      lappend points [eco_centre [$driver getInst]]
    } else {
      lappend points [eco_centroid [lmap other $others {eco_centre [$other getInst]}]]
    }
  }
  return $points
}

# Place each gate at the mean of its nets' far ends, a few rounds over
proc eco_place_gates {block gates rounds} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      dict set placed [$inst getName] 1
    }
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    foreach inst $gates {
      set points [eco_pin_targets $inst $placed]
      if {[llength $points] == 0} {
        error "eco: [$inst getName] joins no placed cell"
      }
      eco_set_place $inst [eco_centroid $points]
      dict set placed [$inst getName] 1
    }
  }
}

# Nets that carry the same signal through non-inverting buffers, with their drivers' places
# The net on a port itself is left out where a buffer follows it, so that the port keeps its load.
proc eco_copies {net} {
  set copies {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set buffers {}
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend buffers [$output getNet]
        }
      }
    }
    if {!([llength [$current getBTerms]] > 0 && [llength $buffers] > 0)} {
      lappend copies $current
    }
    lappend queue {*}$buffers
  }
  return $copies
}

proc eco_driver_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [eco_centre [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      return [list $x $y]
    }
  }
  return {}
}

# Join each new gate to the nearest copy of an existing signal
proc eco_join_nearest_copies {block gates} {
  set rejoined 0
  foreach inst $gates {
    set here [eco_centre $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [string match eco* [$net getName]]} {
        continue
      }
      set best $net
      set best_distance 1e18
      foreach copy [eco_copies $net] {
        set place [eco_driver_place $copy]
        if {$place ne "" && [eco_distance $place $here] < $best_distance} {
          set best $copy
          set best_distance [eco_distance $place $here]
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr rejoined
      }
    }
  }
  puts "eco: $rejoined gate inputs joined to a nearer copy of their signal"
}

# Hold every start cell where it stands, or let them all go back to their own status
proc eco_hold_start_cells {block start_cells hold} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      continue
    }
    set status [lindex [dict get $start_cells $name] 3]
    if {!$hold} {
      $inst setPlacementStatus $status
    } elseif {$status in {PLACED SUGGESTED}} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Legalize the new cells, with the start cells held
proc eco_legalize {block start_cells} {
  puts "eco: [join_regions $block $start_cells] cells join the region where they stand"
  detailed_placement
}

# Walk back from a net through buffers to the element of the chain that drives it
proc eco_chain_source {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: chain net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock]} {
      return [list block [$inst getName] [[$driver getMTerm] getName]]
    }
    if {[scan_is_flop $master]} {
      return [list flop [$inst getName]]
    }
    if {[regexp {^DLL} $master]} {
      return [list latch [$inst getName]]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return [list other [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco: chain net [$net getName] runs through too many buffers"
}

# Give every chain's elements in order, by scan input port
proc eco_chains {block} {
  global SCAN_IN_PORT SCAN_OUT_PORT SCAN_CHAINS
  set next [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[scan_is_flop $master]} {
      if {[[$inst findITerm SI] getNet] eq "NULL"} {
        continue
      }
      dict set next [eco_chain_source [[$inst findITerm SI] getNet]] [list flop [$inst getName]]
    } elseif {[regexp {^DLL} $master]} {
      dict set next [eco_chain_source [[$inst findITerm D] getNet]] [list latch [$inst getName]]
    } elseif {[$inst isBlock]} {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match "${SCAN_IN_PORT}*" $pin] && [$iterm getNet] ne "NULL"} {
          dict set next [eco_chain_source [$iterm getNet]] [list blockin [$inst getName] $pin]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match "${SCAN_OUT_PORT}*" [$bterm getName]]} {
      dict set next [eco_chain_source [$bterm getNet]] [list port [$bterm getName]]
    }
  }
  set chains {}
  for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set element [list port "${SCAN_IN_PORT}\[$chain\]"]
    set elements [list $element]
    while {[dict exists $next $element]} {
      set element [dict get $next $element]
      if {[lindex $element 0] eq "blockin"} {
        set element [list block [lindex $element 1] [string map [list $SCAN_IN_PORT $SCAN_OUT_PORT] [lindex $element 2]]]
      }
      lappend elements $element
      if {[llength $elements] > 100000} {
        error "eco: chain $chain does not end"
      }
    }
    if {[lindex $element 0] ne "port" || ![string match "${SCAN_OUT_PORT}*" [lindex $element 1]]} {
      error "eco: chain $chain ends at $element, not at a scan output"
    }
    lappend chains $elements
  }
  return $chains
}

# Links of a chain between two core-clock flops of the top, outside any synchronizer
proc eco_chain_links {block elements} {
  global SCAN_CORE_CLOCK SCAN_SYNCHRONIZER_PATTERN
  set links {}
  for {set index 1} {$index < [llength $elements]} {incr index} {
    set from [lindex $elements [expr {$index - 1}]]
    set to [lindex $elements $index]
    if {[lindex $from 0] ne "flop" || [lindex $to 0] ne "flop"} {
      continue
    }
    set from_inst [$block findInst [lindex $from 1]]
    set to_inst [$block findInst [lindex $to 1]]
    if {[string match $SCAN_SYNCHRONIZER_PATTERN [$from_inst getName]]
        || [string match $SCAN_SYNCHRONIZER_PATTERN [$to_inst getName]]
        || [scan_clock_source [$from_inst findITerm CLK]] ne $SCAN_CORE_CLOCK
        || [scan_clock_source [$to_inst findITerm CLK]] ne $SCAN_CORE_CLOCK
        || [[$to_inst findITerm D] getNet] eq [[$from_inst findITerm QN] getNet]} {
      continue
    }
    lappend links [list $from_inst $to_inst]
  }
  return $links
}

# Insert flops into a link, in order from its first flop
proc eco_insert_into_link {link flops} {
  lassign $link from_inst to_inst
  set ordered {}
  set here [eco_centre $from_inst]
  while {[llength $flops] > 0} {
    set best 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
      if {[eco_distance [eco_centre [lindex $flops $index]] $here] < [eco_distance [eco_centre [lindex $flops $best]] $here]} {
        set best $index
      }
    }
    lappend ordered [lindex $flops $best]
    set here [eco_centre [lindex $flops $best]]
    set flops [lreplace $flops $best $best]
  }
  set scan_in [$to_inst findITerm SI]
  set net [$scan_in getNet]
  $scan_in disconnect
  foreach flop $ordered {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $scan_in connect $net
  return $ordered
}

# Stitch the new flops between core-clock links of the chains with room
# Each group of new flops goes to the chains with room whose nearest link is closest. The
# longest chain takes none, so that the others grow to at most ECO_CHAIN_LIMIT.
proc eco_stitch_chains {block names} {
  global ECO_CHAIN_LENGTHS ECO_CHAIN_LIMIT ECO_EVENT_STAGES ECO_COUNTER_PATTERN
  set chains [eco_chains $block]
  if {[llength $chains] != [llength $ECO_CHAIN_LENGTHS]} {
    error "eco: [llength $chains] chains in the database, [llength $ECO_CHAIN_LENGTHS] lengths in the settings"
  }
  set room {}
  set links {}
  set longest [tcl::mathfunc::max {*}$ECO_CHAIN_LENGTHS]
  foreach elements $chains length $ECO_CHAIN_LENGTHS {
    lappend room [expr {$length == $longest ? 0 : $ECO_CHAIN_LIMIT - $length}]
    lappend links [eco_chain_links $block $elements]
  }
  set groups {}
  foreach stage $ECO_EVENT_STAGES {
    lappend groups [lsearch -all -inline -glob $names [lindex $stage 0]]
  }
  lappend groups [lsearch -all -inline -glob $names $ECO_COUNTER_PATTERN]
  set report {}
  foreach group $groups {
    set flops [lmap name $group {$block findInst $name}]
    while {[llength $flops] > 0} {
      set centre [eco_centroid [lmap flop $flops {eco_centre $flop}]]
      set best_chain -1
      set best_key {}
      for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        if {[lindex $room $chain] <= 0} {
          continue
        }
        foreach link [lindex $links $chain] {
          set distance [expr {[eco_distance [eco_centre [lindex $link 0]] $centre] + [eco_distance [eco_centre [lindex $link 1]] $centre]}]
          set key [list $distance [lindex $ECO_CHAIN_LENGTHS $chain]]
          if {$best_chain < 0 || [lindex $key 0] < [lindex $best_key 0]} {
            set best_chain $chain
            set best_key $key
            set best_link $link
          }
        }
      }
      if {$best_chain < 0} {
        error "eco: no chain has room for [llength $flops] more flops"
      }
      set count [expr {min([llength $flops], [lindex $room $best_chain])}]
      set middle [eco_centroid [list [eco_centre [lindex $best_link 0]] [eco_centre [lindex $best_link 1]]]]
      set flops [lsort -command [list apply {{middle a b} {
        expr {[eco_distance [eco_centre $a] $middle] - [eco_distance [eco_centre $b] $middle]}
      }} $middle] $flops]
      set taken [lrange $flops 0 [expr {$count - 1}]]
      set flops [lrange $flops $count end]
      eco_insert_into_link $best_link $taken
      lset room $best_chain [expr {[lindex $room $best_chain] - $count}]
      set chain_links [lindex $links $best_chain]
      lset links $best_chain [lsearch -all -inline -not -exact $chain_links $best_link]
      lappend report "chain $best_chain +$count between [[lindex $best_link 0] getName] and [[lindex $best_link 1] getName]"
    }
  }
  foreach line $report {
    puts "eco: $line"
  }
  set longest 0
  foreach length $ECO_CHAIN_LENGTHS left $room {
    set longest [expr {max($longest, $ECO_CHAIN_LIMIT - $left)}]
  }
  return "[llength $names] flops stitched into [llength $report] links, longest chain $longest flops"
}

# Give each new flop the scan enable branch of its nearest existing scan flop
proc eco_connect_scan_enable {block names} {
  global ECO_SCAN_ENABLE_LOADS
  set existing {}
  set new_names [dict create]
  foreach name $names {
    dict set new_names $name 1
  }
  foreach inst [$block getInsts] {
    if {[scan_is_flop [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
      set net [[$inst findITerm SE] getNet]
      if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"
          && ![regexp {^TIE} [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
        lappend existing [list [eco_centre $inst] $net]
      }
    }
  }
  set taken [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    set here [eco_centre $inst]
    set candidates [lsort -real -index 0 [lmap item $existing {list [eco_distance [lindex $item 0] $here] [lindex $item 1]}]]
    set chosen ""
    foreach candidate $candidates {
      set net [lindex $candidate 1]
      set count [expr {[dict exists $taken [$net getName]] ? [dict get $taken [$net getName]] : 0}]
      if {$count < $ECO_SCAN_ENABLE_LOADS} {
        set chosen $net
        dict set taken [$net getName] [expr {$count + 1}]
        break
      }
    }
    if {$chosen eq ""} {
      error "eco: no scan enable branch for $name"
    }
    [$inst findITerm SE] connect $chosen
  }
  return [dict size $taken]
}

# True when a clock net reaches the core clock port through buffers alone
proc eco_ungated_core_leaf {net} {
  global SCAN_CORE_CLOCK
  for {set step 0} {$step < 32} {incr step} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $SCAN_CORE_CLOCK}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Hang each new flop on an ungated core-clock leaf near it, or on a new leaf buffer
proc eco_connect_clock {block names} {
  global ECO_LEAF_REACH ECO_LEAF_LOADS ECO_NEW_LEAF_LOADS dbu db
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks 0
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
        if {![[[$iterm getInst] getMaster] isSequential]} {
          set registers_only 0
        }
      }
    }
    if {$registers_only && $sinks > 0 && [eco_ungated_core_leaf $net]} {
      dict set leaves [$net getName] [list $net [eco_centre [$driver getInst]] $sinks [$driver getInst]]
    }
  }
  if {[dict size $leaves] == 0} {
    error "eco: no ungated core-clock leaf in the database"
  }
  set reach [expr {$ECO_LEAF_REACH * $dbu}]
  set hung 0
  set pending {}
  foreach name $names {
    set inst [$block findInst $name]
    set here [eco_centre $inst]
    set best ""
    set best_distance $reach
    dict for {leaf_name leaf} $leaves {
      lassign $leaf net place sinks
      set distance [eco_distance $place $here]
      if {$distance <= $best_distance && $sinks < $ECO_LEAF_LOADS} {
        set best $leaf_name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend pending $inst
      continue
    }
    lassign [dict get $leaves $best] net place sinks buffer
    [$inst findITerm CLK] connect $net
    dict set leaves $best [list $net $place [expr {$sinks + 1}] $buffer]
    incr hung
  }

  # Give the rest new leaf buffers, each on the parent net of the nearest ungated leaf
  set made 0
  while {[llength $pending] > 0} {
    set first [lindex $pending 0]
    set here [eco_centre $first]
    set pending [lsort -command [list apply {{here a b} {
      expr {[eco_distance [eco_centre $a] $here] - [eco_distance [eco_centre $b] $here]}
    }} $here] $pending]
    set group {}
    set rest {}
    foreach inst $pending {
      if {[llength $group] < $ECO_NEW_LEAF_LOADS && [eco_distance [eco_centre $inst] $here] <= 2 * $reach} {
        lappend group $inst
      } else {
        lappend rest $inst
      }
    }
    set pending $rest
    set centre [eco_centroid [lmap inst $group {eco_centre $inst}]]
    set nearest ""
    dict for {leaf_name leaf} $leaves {
      if {$nearest eq "" || [eco_distance [lindex $leaf 1] $centre] < [eco_distance [lindex [dict get $leaves $nearest] 1] $centre]} {
        set nearest $leaf_name
      }
    }
    set model [lindex [dict get $leaves $nearest] 3]
    set name eco_clock_leaf_$made
    set buffer [odb::dbInst_create $block [$model getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$model findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach inst $group {
      [$inst findITerm CLK] connect $net
    }
    eco_set_place $buffer $centre
    puts [format "eco: %s (%s) beside %s drives %d new flops" $name [[$model getMaster] getName] [$model getName] [llength $group]]
    incr made
  }
  return [list $hung $made]
}

# Repair the new and changed nets alone
# Every other net and cell is held, so that the paths that the change does not touch keep
# their release wires, sizes and slack. The limits are repaired on the placement's estimate:
# the global routes' estimate of the routed nets around the change gave slews up to 500 ps that
# the release's extraction does not see, and buffering the new gates that they drive added 283
# buffers (ECO run 2).
proc eco_repair {block start_cells} {
  global ECO_SETUP_MARGIN ECO_HOLD_MARGIN HOLD_BUFFERS
  set held_nets {}
  set held_cells {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [string match eco* [$net getName]]} {
      continue
    }
    set changed 0
    foreach iterm [$net getITerms] {
      if {![dict exists $start_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
    if {!$changed} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  puts "eco: [llength $held_nets] nets and [llength $held_cells] cells held for the repair"

  # Buffer and size on the new nets alone, then repair timing on the changed nets too
  set changed_nets {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL" && ![string match eco* [$net getName]]} {
      $net setDoNotTouch 1
      lappend changed_nets $net
    }
  }
  estimate_parasitics -placement
  repair_design
  foreach net $changed_nets {
    $net setDoNotTouch 0
  }
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -skip_last_gasp
  unset_dont_use $HOLD_BUFFERS
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
}

# Take the wires off every start net that the ECO joined, so that it is routed again whole
# A net whose pins changed keeps its old wire to the pins that it lost and none to its new
# ones, which the detailed route then leaves open (ECO run 3: 173 nets).
proc eco_release_changed_wires {block start_cells} {
  set released 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![dict exists $start_cells [[$iterm getInst] getName]]} {
        odb::dbWire_destroy [$net getWire]
        incr released
        break
      }
    }
  }
  return $released
}

# Report the worst path of each event segment
proc eco_report_event_paths {stage file} {
  global ECO_EVENT_SOURCE ECO_EVENT_STAGES ECO_COUNTER_PATTERN
  set handle [open $file w]
  puts $handle "$stage: worst setup path of each event segment at SS"
  close $handle
  set from [get_cells $ECO_EVENT_SOURCE]
  foreach stage_spec $ECO_EVENT_STAGES {
    set to [get_cells [lindex $stage_spec 0]]
    report_checks -scene SS -path_delay max -from $from -to $to -fields {slew cap fanout} >> $file
    set from $to
  }
  report_checks -scene SS -path_delay max -from $from -to [get_cells $ECO_COUNTER_PATTERN] -fields {slew cap fanout} >> $file
}

# Count the cells that the ECO added by kind and region, and the start cells it changed
proc eco_report_cells {block start_cells file} {
  set by_region [dict create]
  set by_kind [dict create]
  set added 0
  set resized 0
  set moved 0
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $start_cells $name]} {
      dict set present $name 1
      lassign [dict get $start_cells $name] x y orient status master_name
      if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved
      }
      if {[$master getName] ne $master_name} {
        incr resized
      }
      continue
    }
    if {[is_physical_only $master]} {
      continue
    }
    incr added
    set region [expr {[$inst getGroup] eq "NULL" ? "none" : [[$inst getGroup] getName]}]
    dict incr by_region $region
    regexp {^([A-Z]+[0-9]*[A-Z]*)} [$master getName] -> kind
    dict incr by_kind $kind
  }
  set removed [expr {[dict size $start_cells] - [dict size $present]}]
  set handle [open $file w]
  puts $handle "cells added $added, start cells removed $removed, moved $moved, resized $resized"
  puts $handle "added by region: [join [lmap {key value} $by_region {string cat $key " " $value}] {, }]"
  puts $handle "added by kind: [join [lmap {key value} [lsort -stride 2 -index 0 $by_kind] {string cat $key " " $value}] {, }]"
  close $handle
  puts "eco: cells added $added, start cells removed $removed, moved $moved, resized $resized"
}
