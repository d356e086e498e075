# Region membership of cells that a stage adds or moves

# Let new and moved cells into the region where they stand
# Cells of no group may not be legalized inside a region, so a clock leaf buffer placed at its
# registers in a tap region, or a repair buffer inserted there, is pushed out of the region, one
# leaf 55 um from its registers (top run 23). Each such cell joins the group of the region that
# holds its place before the placement legalizes it. The ECO calls it for its own cells. Joining
# in the earlier stages too was tried in top runs 26 to 31 and left out (release 1.1 record).
proc join_regions {block {known {}}} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]
        || [dict exists $known [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
      foreach region_box [$region getBoundaries] {
        if {$x > [$region_box xMin] && $x < [$region_box xMax] && $y > [$region_box yMin] && $y < [$region_box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  return $joined
}

# Name every cell of the block
proc instance_names {block} {
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Report how far each clock leaf buffer stands from its registers
# A leaf buffer is a clock buffer whose net reaches registers only. The distance is the
# Manhattan distance from the buffer's centre to each register's centre, in um.
proc report_leaf_distances {block stage file} {
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set bx [$box xCenter]
    set by [$box yCenter]
    set distances {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![[[$iterm getInst] getMaster] isSequential]} {
        set distances {}
        break
      }
      set sink [[$iterm getInst] getBBox]
      set x [$sink xCenter]
      set y [$sink yCenter]
      lappend distances [expr {double(abs($x - $bx) + abs($y - $by)) / $dbu}]
    }
    if {[llength $distances] > 0} {
      set worst [tcl::mathfunc::max {*}$distances]
      set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
      lappend rows [list $worst $mean [llength $distances] [[$driver getInst] getName] \
                      [expr {[[$driver getInst] getGroup] eq "NULL" ? "-" : [[[$driver getInst] getGroup] getName]}]]
    }
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set handle [open $file w]
  if {[llength $rows] == 0} {
    puts $handle "$stage: no clock leaf buffer"
  } else {
    set worsts [lmap row $rows {lindex $row 0}]
    set means [lmap row $rows {lindex $row 1}]
    set over 0
    foreach worst $worsts {
      if {$worst > 20.0} {
        incr over
      }
    }
    set line [format "%s: %d leaf buffers, farthest register %.1f um, mean of the farthest %.1f um, mean distance %.1f um, %d with a register over 20 um" \
                $stage [llength $rows] [lindex $worsts 0] [expr {[tcl::mathop::+ {*}$worsts] / [llength $worsts]}] \
                [expr {[tcl::mathop::+ {*}$means] / [llength $means]}] $over]
    puts $line
    puts $handle $line
    puts $handle "farthest_um mean_um registers buffer group"
    foreach row $rows {
      puts $handle [format "%.1f %.1f %d %s %s" {*}$row]
    }
  }
  close $handle
}
