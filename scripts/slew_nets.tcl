# Sort the nets over their slew limit by driver and route
#
# Reads a routed top (SLEW_DEF), its extracted wires (SLEW_SPEF) and a max_slew report of the
# sign-off command (SLEW_REPORT), and writes one line for each net that holds a pin over its
# limit: its class, driver, sinks, routed wire length, layers, load at SS and worst slew.
# Classes:
#   slice_out    a slice's data output to its merge gate
#   tap          a top register or its buffer into slice inputs
#   scan_hop     a slice's scan output to the next chain element
#   scan_enable  the scan enable port or its buffer tree
#   scan_port    a scan input or output port's own net
#   other        anything else
# The script stops on a report line it cannot read, a pin it cannot find, or a report with no
# violation lines.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "slew_nets: $name is not set"
  }
  return $::env($name)
}
set def_file [setting SLEW_DEF]
set spef_file [setting SLEW_SPEF]
set report_file [setting SLEW_REPORT]
set out_file [setting SLEW_OUT]
set slice_dir [expr {[info exists ::env(SLEW_SLICE_DIR)] ? $::env(SLEW_SLICE_DIR) : "build/irc_slice"}]
source build/kit/kit.tcl
foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach library [concat $kit_libs_ss $kit_macro_libs] {
  read_liberty $library
}
read_lef $slice_dir/irc_slice.lef
read_liberty $slice_dir/irc_slice_SS.lib
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc constraints/irc_top_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the violating pins of the report's first table
set report [open $report_file]
set lines [split [read $report] "\n"]
close $report
set worst [dict create]
set seen_table 0
set section ""
foreach line $lines {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
    continue
  }
  if {$section ne "slew"} {
    continue
  }
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
    set seen_table 1
    set pins [get_pins -quiet $pin]
    if {$pins eq ""} {
      set pins [get_ports -quiet $pin]
    }
    if {$pins eq ""} {
      error "slew_nets: no pin $pin in the design"
    }
    set net_name [get_full_name [get_nets -of_objects $pins]]
    if {![dict exists $worst $net_name] || [dict get $worst $net_name] < $slew} {
      dict set worst $net_name $slew
    }
  } elseif {[regexp {VIOLATED} $line]} {
    error "slew_nets: unread report line: $line"
  }
}
if {!$seen_table} {
  error "slew_nets: $report_file has no violation line"
}

# Give the driver of a net as instance/pin, master, or the port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return [list none ""]
}

# Tell whether a net lies in the scan enable tree: its driver is the port or a buffer whose input
# lies in the tree
proc in_scan_enable_tree {net depth} {
  if {$depth > 12} {
    return 0
  }
  lassign [net_driver $net] inst pin
  if {$inst eq "port"} {
    return [expr {$pin eq "scan_en"}]
  }
  if {$inst eq "none" || [[$inst getMaster] isBlock]} {
    return 0
  }
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [in_scan_enable_tree [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return 0
}

# Follow a net back through buffers to the first cell that is not one
proc source_cell {net depth} {
  lassign [net_driver $net] inst pin
  if {$inst eq "port" || $inst eq "none" || [[$inst getMaster] isBlock] || $depth > 12} {
    return [list $inst $pin]
  }
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return [list $inst $pin]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [source_cell [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return [list $inst $pin]
}

# Sum the routed length of a net on each layer
# The wire is decoded path by path: a path, junction, short or virtual wire opens on a layer at a
# point, each further point adds its distance on that layer, and a via moves to the next layer.
proc wire_figures {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list 0.0 -]
  }
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set last ""
      }
      1 {
        set layer [[$decoder getLayer] getName]
        set last [$wire getCoord [$decoder getJunctionValue]]
        set last [list [$last getX] [$last getY]]
      }
      4 - 5 {
        set point [$decoder getPoint]
        if {$last ne ""} {
          set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          dict incr lengths $layer $step
        }
        set last [lrange $point 0 1]
      }
      6 - 7 {
        set layer [[$decoder getLayer] getName]
      }
    }
  }
  set total 0
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    set length [dict get $lengths $layer]
    set total [expr {$total + $length}]
    if {$length >= 0.5 * $dbu} {
      lappend parts "$layer:[format %.0f [expr {double($length) / $dbu}]]"
    }
  }
  return [list [expr {double($total) / $dbu}] [join $parts ,]]
}

set out [open $out_file w]
puts $out "# Written by scripts/slew_nets.tcl from [file tail $report_file]; one line a net"
puts $out "class\tnet\tdriver\tdriver_cell\tsource\tsinks\tslice_sinks\tlength_um\tlayers\tload_ff\tworst_slew_ns"
set counts [dict create]
foreach net_name [lsort [dict keys $worst]] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "slew_nets: no net $net_name in the layout"
  }
  lassign [net_driver $net] inst pin
  set slice_sinks 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr slice_sinks
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
    }
  }
  if {$inst eq "port"} {
    set driver $pin
    set driver_cell port
  } elseif {$inst eq "none"} {
    error "slew_nets: net $net_name has no driver"
  } else {
    set driver [$inst getName]/$pin
    set driver_cell [[$inst getMaster] getName]
  }
  lassign [source_cell $net 0] source_inst source_pin
  set source [expr {$source_inst in {port none} ? $source_pin : "[$source_inst getName]/$source_pin"}]
  if {$inst ne "port" && [[$inst getMaster] isBlock]} {
    set class [expr {[string match scan_out* $pin] ? "scan_hop" : "slice_out"}]
  } elseif {[in_scan_enable_tree $net 0]} {
    set class scan_enable
  } elseif {[llength [$net getBTerms]] > 0} {
    set class scan_port
  } elseif {$slice_sinks > 0} {
    set class tap
  } else {
    set class other
  }
  # A scan port's own net names its port, whatever its class would be otherwise
  foreach bterm [$net getBTerms] {
    if {[string match scan_* [$bterm getName]] && $class ne "scan_enable"} {
      set class scan_port
    }
  }
  lassign [wire_figures $net] length layers
  set load [expr {[[get_nets $net_name] capacitance [sta::cmd_scene] max] * 1e15}]
  puts $out [join [list $class $net_name $driver $driver_cell $source $sinks $slice_sinks \
                     [format %.1f $length] $layers [format %.1f $load] [dict get $worst $net_name]] "\t"]
  dict incr counts $class
}
close $out
dict for {class count} $counts {
  puts "slew_nets: $class $count nets"
}
puts "slew_nets: [dict size $worst] nets written to $out_file"

# Give each slice pin bus its worst load and slew at SS
# The outputs' load is the whole net that a slice pin drives; the inputs' slew is the one that
# the top's driver and wire give at the slice pin.
set bus_out [open [file rootname $out_file].ports.tsv w]
puts $bus_out "# Written by scripts/slew_nets.tcl from the routed top; one line a slice pin bus"
puts $bus_out "bus\tdirection\tpins\tworst_load_ff\tmean_load_ff\tworst_slew_ns\tmean_slew_ns"
set buses [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    regsub {\[[0-9]+\]$} $name {} bus
    set pin [get_pins [$inst getName]/$name]
    set load [expr {[[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max] * 1e15}]
    set slew [get_property $pin slew_max]
    set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
    dict lappend buses $bus [list $direction $load $slew]
  }
}
foreach bus [lsort [dict keys $buses]] {
  set entries [dict get $buses $bus]
  set loads [lmap entry $entries {lindex $entry 1}]
  set slews [lmap entry $entries {lindex $entry 2}]
  puts $bus_out [join [list $bus [lindex $entries 0 0] [llength $entries] \
                         [format %.1f [tcl::mathfunc::max {*}$loads]] \
                         [format %.1f [expr {[tcl::mathop::+ {*}$loads] / [llength $loads]}]] \
                         [format %.3f [expr {[tcl::mathfunc::max {*}$slews] / 1000.0}]] \
                         [format %.3f [expr {[tcl::mathop::+ {*}$slews] / [llength $slews] / 1000.0}]]] "\t"]
}
close $bus_out
puts "slew_nets: [dict size $buses] slice pin buses written to [file rootname $out_file].ports.tsv"

# Give the worst sink slew against routed length for nets that one buffer drives
# These points give the longest wire that each buffer drives within the slew limit.
set reach_out [open [file rootname $out_file].reach.tsv w]
puts $reach_out "# Written by scripts/slew_nets.tcl from the routed top; one line a buffer-driven net"
puts $reach_out "driver_cell\tsinks\tlength_um\tload_ff\tworst_sink_slew_ns"
set reach_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [net_driver $net] inst pin
  if {$inst in {port none} || [[$inst getMaster] isBlock] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set worst_sink 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst_sink [expr {max($worst_sink, $slew)}]
    }
  }
  if {$sinks == 0} {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    continue
  }
  lassign [wire_figures $net] length layers
  set load [expr {[$sta_net capacitance [sta::cmd_scene] max] * 1e15}]
  puts $reach_out [join [list [[$inst getMaster] getName] $sinks [format %.1f $length] [format %.1f $load] \
                           [format %.3f [expr {$worst_sink / 1000.0}]]] "\t"]
  incr reach_nets
}
close $reach_out
puts "slew_nets: $reach_nets buffer-driven nets written to [file rootname $out_file].reach.tsv"
