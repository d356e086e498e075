# Clock and outline figures of one level

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path} {
  if {![file isfile $path]} {
    error "$path is missing"
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Give the late rising arrival at each pin, in ps
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      error "no clock arrives at [get_full_name $pin]"
    }
    lappend values $arrival
  }
  return $values
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Measure the gap between two boxes across one axis, or nothing where they do not face
proc facing_gap {a b axis} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {$axis eq "x"} {
    if {min($ay2, $by2) <= max($ay1, $by1) || $bx1 < $ax2} {
      return ""
    }
    return [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
  }
  if {min($ax2, $bx2) <= max($ax1, $bx1) || $by1 < $ay2} {
    return ""
  }
  return [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
}

# Tell whether a rectangle holds any row or standard cell
proc holds_cells {block box} {
  lassign $box x1 y1 x2 y2
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x1 && [$row_box xMin] < $x2 && [$row_box yMax] > $y1 && [$row_box yMin] < $y2} {
      return 1
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[$inst_box xMax] > $x1 && [$inst_box xMin] < $x2 && [$inst_box yMax] > $y1 && [$inst_box yMin] < $y2} {
      return 1
    }
  }
  return 0
}

proc clock_report {} {
  global dbu

  # Take every input from the environment, so that one script serves both levels
  set level [setting CLOCK_LEVEL irc_top]
  set corner [setting CLOCK_CORNER SS]
  set mode [setting CLOCK_MODE func]
  set kit_dir [setting KIT_DIR build/kit]
  set slice_dir [setting SLICE_DIR build/irc_slice]
  set def [setting CLOCK_DEF build/$level/3_place.def]
  set spef [setting CLOCK_SPEF ""]
  set group_cells [dict create]
  set group_file [setting CLOCK_GROUP ""]
  if {$group_file ne ""} {
    require_file $group_file
    set handle [open $group_file]
    while {[gets $handle line] >= 0} {
      if {[lindex $line 0] eq "cell"} {
        dict set group_cells [lindex $line 1] 1
      }
    }
    close $handle
  }
  set speed [expr {$corner eq "FF" ? "fast" : "slow"}]
  set spef [string map [list \{corner\} $corner \{speed\} $speed] $spef]
  set sdc constraints/${level}_$mode.sdc
  set failures {}

  # Hold the top's core_clk registers to a skew of 53.8 ps at SS and 57.6 ps at FF and to a mean
  # insertion of 484.5 ps at SS, the figures listed for them in release 1.3, which no later
  # layout may exceed. CLOCK_BOUNDS gives other bounds for the level's core_clk at this corner,
  # as "skew PS mean PS" with either one left out.
  set bounds [dict create irc_top,core_clk,SS {skew 53.8 mean 484.5} irc_top,core_clk,FF {skew 57.6}]
  set override [setting CLOCK_BOUNDS ""]
  if {$override ne ""} {
    if {[catch {dict size $override}] || [llength $override] == 0} {
      error "CLOCK_BOUNDS '$override' is not a list of names and bounds"
    }
    dict for {kind value} $override {
      if {$kind ni {skew mean} || ![string is double -strict $value]} {
        error "CLOCK_BOUNDS '$override' holds '$kind $value', not skew or mean with a figure in ps"
      }
    }
    dict set bounds $level,core_clk,$corner $override
  }

  # Hold plain channels to the specification's 12 um, and read its outline of about 2:1 as
  # within a tenth of that ratio
  set max_channel 12.0
  set aspect_range {1.8 2.2}

  if {$level ni {irc_slice irc_top}} {
    error "level $level is neither irc_slice nor irc_top"
  }
  foreach path [list $kit_dir/kit.tcl $def $sdc] {
    require_file $path
  }
  if {$spef ne ""} {
    require_file $spef
  }

  # Read the views of one corner and the layout
  source $kit_dir/kit.tcl
  foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
  }
  foreach library [concat [set kit_libs_[string tolower $corner]] $kit_macro_libs] {
    read_liberty $library
  }
  if {$level eq "irc_top"} {
    require_file $slice_dir/irc_slice.lef
    require_file $slice_dir/irc_slice_$corner.lib
    read_lef $slice_dir/irc_slice.lef
    read_liberty $slice_dir/irc_slice_$corner.lib
  }
  read_def $def
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Read the parasitics, or estimate them from the placement with the platform's wire values
  if {$spef ne ""} {
    read_spef $spef
    set ::clock_tree_built 1
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set estimate [expr {$spef eq "" ? " estimate" : ""}]

  # Measure the outline and the channels between slices
  if {$level eq "irc_top"} {
    set die [$block getDieArea]
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    set aspect [expr {$width / $height}]
    puts [format "clock_report: irc_top die_um %.3f x %.3f aspect %.3f" $width $height $aspect]
    if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
      lappend failures [format "the outline is %.3f:1, not about 2:1 with the long axis west to east" $aspect]
    }
    set slices {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "irc_slice"} {
        set box [$inst getBBox]
        lappend slices [list [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
    if {[llength $slices] != 8} {
      lappend failures "[llength $slices] slices in the layout, not 8"
    }
    set widest 0.0
    foreach axis {x y} {
      foreach first $slices {
        set nearest ""
        foreach second $slices {
          set gap [facing_gap [lindex $first 1] [lindex $second 1] $axis]
          if {$gap eq ""} {
            continue
          }
          lassign $gap x1 y1 x2 y2
          set size [microns [expr {$axis eq "x" ? $x2 - $x1 : $y2 - $y1}]]
          if {$nearest eq "" || $size < [lindex $nearest 0]} {
            set nearest [list $size [lindex $second 0] $gap]
          }
        }
        if {$nearest eq ""} {
          continue
        }
        lassign $nearest size neighbour gap
        set kind [expr {[holds_cells $block $gap] ? "with cells" : "plain"}]
        puts [format "clock_report: irc_top channel %s %s %s %.3f um %s" $axis [lindex $first 0] $neighbour \
                $size $kind]
        if {$kind eq "plain"} {
          set widest [expr {max($widest, $size)}]
          if {$size > $max_channel} {
            lappend failures [format "the plain channel between %s and %s is %.3f um" [lindex $first 0] \
                                $neighbour $size]
          }
        }
      }
    }
    puts [format "clock_report: irc_top widest_plain_channel_um %.3f limit %.1f" $widest $max_channel]
  }

  # Measure insertion delay and skew at the registers of each clock, without derates
  unset_timing_derate
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set port_net [get_nets -of_objects [get_ports $name]]
    set direct_loads [llength [get_pins -of_objects $port_net -filter "direction == input"]]
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set cell_name [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^fakeram} $cell_name]} {
        lappend macros $pin
      } elseif {[regexp {^(SDF|DFF)} $cell_name]} {
        lappend flops $pin
      }
    }
    if {[llength $flops] == 0} {
      lappend failures "clock $name reaches no flop"
      continue
    }
    set values [arrivals $flops]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set average [mean $values]
    puts [format "clock_report: %s %s %s flops %d insertion_ps min %.1f mean %.1f max %.1f skew_ps %.1f%s" \
            $level $corner $name [llength $flops] $low $average $high [expr {$high - $low}] $estimate]
    if {[dict exists $bounds $level,$name,$corner]} {
      set bound [dict get $bounds $level,$name,$corner]
      set skew [expr {$high - $low}]
      if {[dict exists $bound skew]} {
        puts [format "clock_report: %s %s %s skew_ps %.1f bound %.1f" $level $corner $name $skew [dict get $bound skew]]
        if {$skew > [dict get $bound skew]} {
          lappend failures [format "the %s register skew at %s is %.1f ps, over the bound of %.1f ps" \
                              $name $corner $skew [dict get $bound skew]]
        }
      }
      if {[dict exists $bound mean]} {
        puts [format "clock_report: %s %s %s mean_insertion_ps %.1f bound %.1f" $level $corner $name $average \
                [dict get $bound mean]]
        if {$average > [dict get $bound mean]} {
          lappend failures [format "the %s registers' mean insertion at %s is %.1f ps, over the bound of %.1f ps" \
                              $name $corner $average [dict get $bound mean]]
        }
      }
    }
    if {[llength $macros] > 0} {
      set macro_values [arrivals $macros]
      puts [format "clock_report: %s %s %s macros %d insertion_ps min %.1f mean %.1f max %.1f offset_ps %.1f%s" \
              $level $corner $name [llength $macros] [tcl::mathfunc::min {*}$macro_values] [mean $macro_values] \
              [tcl::mathfunc::max {*}$macro_values] [expr {[mean $macro_values] - $average}] $estimate]
    }

    # Give the flops of a listed group apart, such as those that an ECO added
    if {[llength $group_cells] > 0} {
      set group_flops [lmap pin $flops {
        expr {[dict exists $group_cells [get_full_name [get_cells -of_objects $pin]]] ? $pin : [continue]}
      }]
      if {[llength $group_flops] > 0} {
        set group_values [arrivals $group_flops]
        puts [format "clock_report: %s %s %s group flops %d insertion_ps min %.1f mean %.1f max %.1f spread_ps %.1f offset_ps %.1f%s" \
                $level $corner $name [llength $group_flops] [tcl::mathfunc::min {*}$group_values] [mean $group_values] \
                [tcl::mathfunc::max {*}$group_values] \
                [expr {[tcl::mathfunc::max {*}$group_values] - [tcl::mathfunc::min {*}$group_values]}] \
                [expr {[mean $group_values] - $average}] $estimate]
      }
    }

    # Count a port that feeds many sinks straight as a clock without a tree
    if {$direct_loads > 32} {
      lappend failures "clock $name has no tree: its port drives $direct_loads pins straight"
    }
  }

  if {[llength $failures] > 0} {
    foreach failure $failures {
      puts "clock_report: FAIL: $failure"
    }
    return 1
  }
  puts "clock_report: PASS: $level at $corner"
  return 0
}

if {[catch {clock_report} result]} {
  puts "clock_report: FAIL: $result"
  exit 1
}
exit $result
