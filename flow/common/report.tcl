# Figures reported by every stage

proc is_physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Count placed cells: every standard cell but fill, decap and tap cells
proc placed_cell_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_physical_only $master]} {
      incr count
    }
  }
  return $count
}

# Work out utilization as standard-cell area, taps included, over the core less the macros and
# their halos
# The spares count apart from the functional cells: cells named spare_* are left out, or only
# they are counted when spares is 1.
proc partition_utilization {block {spares 0}} {
  set core [$block getCoreArea]
  set cell_area 0.0
  set blocked_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {$halo ne "NULL"} {
        set x1 [expr {$x1 - [$halo xMin]}]
        set y1 [expr {$y1 - [$halo yMin]}]
        set x2 [expr {$x2 + [$halo xMax]}]
        set y2 [expr {$y2 + [$halo yMax]}]
      }
      set dx [expr {min($x2, [$core xMax]) - max($x1, [$core xMin])}]
      set dy [expr {min($y2, [$core yMax]) - max($y1, [$core yMin])}]
      if {$dx > 0 && $dy > 0} {
        set blocked_area [expr {$blocked_area + double($dx) * $dy}]
      }
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]
              && [string match spare_c* [$inst getName]] == $spares} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set free_area [expr {double([$core dx]) * [$core dy] - $blocked_area}]
  return [expr {100.0 * $cell_area / $free_area}]
}

proc report_stage {block stage} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "%s: die %.3f x %.3f um, core %.3f x %.3f um" $stage \
            [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
            [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  set spare_count 0
  foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} {
      incr spare_count
    }
  }
  puts [format "%s: %d placed cells, utilization %.2f%%" $stage [expr {[placed_cell_count $block] - $spare_count}] \
            [partition_utilization $block]]
  if {$spare_count > 0} {
    puts [format "%s: %d spare cells apart, utilization %.2f%%" $stage $spare_count [partition_utilization $block 1]]
  }
}
