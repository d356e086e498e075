# Spare cell clusters

set spare_plan_path [file join [file dirname [file normalize [info script]]] spare_plan.txt]

# Read the cells of one level's cluster from the plan
proc spare_plan {level} {
  set handle [open $::spare_plan_path]
  set cells {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 4} {
      close $handle
      error "spare plan: cannot read '$line'"
    }
    lassign $line plan_level name master tie
    if {$plan_level eq $level} {
      lappend cells [list $name $master $tie]
    }
  }
  close $handle
  if {[llength $cells] == 0} {
    error "spare plan: no cells for level $level"
  }
  return $cells
}
# Find the region whose box holds a point, or an empty string
proc spare_region_at {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return ""
}

# Tell whether a box lies across the edge of a region
proc spare_crosses_region {block x1 y1 x2 y2} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set inside [expr {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]}]
      set apart [expr {$x2 <= [$box xMin] || $x1 >= [$box xMax] || $y2 <= [$box yMin] || $y1 >= [$box yMax]}]
      if {!$inside && !$apart} {
        return 1
      }
    }
  }
  return 0
}

# Map the sites that fixed cells, macros with their halos and placement blockages hold
# The map is a dict from row index to a list of taken site intervals, with the rows' origins.
proc spare_site_map {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [lindex [$row getOrigin] 0] [$row getSpacing] [$row getSiteCount] \
                    [$row getOrient]]
  }
  set rows [lsort -integer -index 0 $rows]
  set taken [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x1 [expr {$x1 - [$halo xMin]}]
      set y1 [expr {$y1 - [$halo yMin]}]
      set x2 [expr {$x2 + [$halo xMax]}]
      set y2 [expr {$y2 + [$halo yMax]}]
    }
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  for {set index 0} {$index < [llength $rows]} {incr index} {
    dict set taken $index {}
  }
  foreach box $boxes {
    spare_take_box $rows taken {*}$box
  }
  return [list $rows $taken]
}

# Mark the sites under a box as taken
proc spare_take_box {rows taken_name x1 y1 x2 y2} {
  upvar $taken_name taken
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row_y1 row_y2 origin spacing count
    if {$row_y2 <= $y1 || $row_y1 >= $y2} {
      continue
    }
    set first [expr {max(0, int(floor(double($x1 - $origin) / $spacing)))}]
    set last [expr {min($count - 1, int(ceil(double($x2 - $origin) / $spacing)) - 1)}]
    if {$last >= $first} {
      dict lappend taken $index [list $first $last]
    }
  }
}

# Find the free span of sites nearest a point for a cell, and take it
# Rows are tried in order of distance from the point, and in each row the free span whose
# centre lies nearest the point's x. Spans across a region's edge are passed over.
proc spare_take_site {block rows taken_name x y width height} {
  upvar $taken_name taken
  set best {}
  set best_distance inf
  set order {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row_y1 row_y2
    lappend order [list $index [expr {abs(($row_y1 + $row_y2) / 2.0 - $y)}]]
  }
  foreach item [lsort -real -index 1 $order] {
    lassign $item index row_distance
    if {$row_distance >= $best_distance} {
      break
    }
    lassign [lindex $rows $index] row_y1 row_y2 origin spacing count orient
    if {$row_y2 - $row_y1 != $height} {
      continue
    }
    set sites [expr {int(ceil(double($width) / $spacing))}]
    set want [expr {int(round(double($x - $origin) / $spacing - $sites / 2.0))}]
    set spans [lsort -integer -index 0 [dict get $taken $index]]
    for {set offset 0} {$offset < $count} {incr offset} {
      set found 0
      foreach first [list [expr {$want - $offset}] [expr {$want + $offset}]] {
        if {$first < 0 || $first + $sites > $count} {
          continue
        }
        set last [expr {$first + $sites - 1}]
        set clear 1
        foreach span $spans {
          if {[lindex $span 0] <= $last && [lindex $span 1] >= $first} {
            set clear 0
            break
          }
        }
        set x1 [expr {$origin + $first * $spacing}]
        if {$clear && ![spare_crosses_region $block $x1 $row_y1 [expr {$x1 + $width}] $row_y2]} {
          set distance [expr {hypot($x1 + $width / 2.0 - $x, ($row_y1 + $row_y2) / 2.0 - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $index $first $last $x1 $row_y1 $orient]
          }
          set found 1
          break
        }
      }
      if {$found || $offset * $spacing > $best_distance} {
        break
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free site for a cell near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  lassign $best index first last x1 y1 orient
  dict lappend taken $index [list $first $last]
  return [list $x1 $y1 $orient]
}

# Create one cluster at a point
# Gate and tie inputs are tied as the plan says and the gates' outputs left open. Flops take
# their clock from the domain's root net, so that they hang ahead of every clock gate of the
# tree that is built later, and the scan enable; their scan input and output are left to the
# chain stitching. Gates and ties are kept from optimization, flops not, since a flop that may
# not be touched stops the clock tree builder.
proc spare_create_cluster {block rows taken_name cluster point vt clock_net scan_enable_net} {
  upvar $taken_name taken
  set db [ord::get_db]
  lassign $point x y
  set cells [spare_plan $::SPARE_LEVEL]
  set created {}
  set ties [dict create]
  foreach cell $cells {
    lassign $cell name base tie
    set master_name ${base}_ASAP7_75t_$vt
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: $master_name is not in the kit"
    }
    set inst [odb::dbInst_create $block $master spare_${cluster}_$name]
    lassign [spare_take_site $block $rows taken $x $y [$master getWidth] [$master getHeight]] cell_x cell_y orient
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    set region [spare_region_at $block [expr {$cell_x + [$master getWidth] / 2}] [expr {$cell_y + [$master getHeight] / 2}]]
    if {$region ne ""} {
      [lindex [$region getGroups] 0] addInst $inst
    }
    if {$tie eq "-"} {
      set kind [expr {[string match TIEHI* $base] ? "hi" : "lo"}]
      set net [odb::dbNet_create $block spare_${cluster}_tie${kind}_net]
      [$inst findITerm [expr {$kind eq "hi" ? "H" : "L"}]] connect $net
      dict set ties $kind $net
    }
    lappend created [list $inst $tie]
  }
  foreach item $created {
    lassign $item inst tie
    if {$tie eq "-"} {
      $inst setDoNotTouch 1
      continue
    }
    set flop [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$flop && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$flop && $pin eq "SE"} {
        $iterm connect $scan_enable_net
      } elseif {$flop && $pin eq "SI"} {
        continue
      } else {
        $iterm connect [dict get $ties $tie]
      }
    }
    if {!$flop} {
      $inst setDoNotTouch 1
    }
  }
  dict for {kind net} $ties {
    $net setDoNotTouch 1
  }
  return [lmap item $created {lindex $item 0}]
}

# Share of the registers near a point whose names match a pattern
# Only registers keep their source names in the netlist, so they tell what stands where.
proc spare_pattern_share {block point reach pattern} {
  lassign $point x y
  set near 0
  set matching 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xCenter] - $x) > $reach || abs([$box yCenter] - $y) > $reach} {
      continue
    }
    incr near
    if {[string match $pattern [$inst getName]]} {
      incr matching
    }
  }
  return [expr {$near == 0 ? 0.0 : double($matching) / $near}]
}

# Create every cluster and list them
# Each point is a list of x and y in database units, its threshold (R or L) and the clock net
# of its flops.
proc spare_create_clusters {block points scan_enable_net file} {
  lassign [spare_site_map $block] rows taken
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $file w]
  puts $handle "# cluster x_um y_um vt region engine_share"
  set index 0
  set count 0
  foreach point $points {
    lassign $point x y vt clock_net share
    set cluster [format c%02d $index]
    set cells [spare_create_cluster $block $rows taken $cluster [list $x $y] $vt $clock_net $scan_enable_net]
    set region [spare_region_at $block $x $y]
    puts $handle [format "%s %.3f %.3f %s %s %.2f" $cluster [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                    $vt [expr {$region eq "" ? "-" : [$region getName]}] $share]
    incr count [llength $cells]
    incr index
  }
  close $handle
  puts "spares: $index clusters, $count cells"
  return $count
}

# List the spares present after a stage, and stop if one is missing
# The list of the stage that created them is the reference for every later stage.
proc spare_record {block stage} {
  set dbu [$block getDbUnitsPerMicron]
  set present [dict create]
  set handle [open $::RESULTS_DIR/spares_$stage.txt w]
  foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set group [expr {[$inst getGroup] eq "NULL" ? "-" : [[$inst getGroup] getName]}]
    set status [string map {FIRM FIXED} [$inst getPlacementStatus]]
    puts $handle [format "%s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $status $group]
    dict set present [$inst getName] [[$inst getMaster] getName]
  }
  close $handle
  set reference $::RESULTS_DIR/spares_scan.txt
  if {![file exists $reference]} {
    error "spares: no list $reference from the scan stage"
  }
  set missing {}
  set changed {}
  set expected 0
  set reference_handle [open $reference]
  foreach line [split [read $reference_handle] "\n"] {
    if {[llength $line] < 2} {
      continue
    }
    incr expected
    lassign $line name master
    if {![dict exists $present $name]} {
      lappend missing $name
    } elseif {[dict get $present $name] ne $master} {
      lappend changed "$name ($master to [dict get $present $name])"
    }
  }
  close $reference_handle
  if {[llength $missing] > 0 || [llength $changed] > 0 || $expected == 0} {
    error "spares after $stage: [llength $missing] of $expected missing ([lrange $missing 0 9]),\
           [llength $changed] changed ([lrange $changed 0 4])"
  }
  puts "spares: all $expected present after $stage"
}
