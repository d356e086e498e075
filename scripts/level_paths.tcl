# Worst paths, flat and by level

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc require_file {path} {
  if {![file isfile $path]} {
    error "$path is missing"
  }
}

proc progress {message} {
  puts "level_paths: $message"
  flush stdout
}

# Name a corner's own file by {corner} (SS, FF) or {speed} (slow, fast)
proc corner_file {path corner} {
  set speed [expr {$corner eq "FF" ? "fast" : "slow"}]
  return [string map [list \{corner\} $corner \{speed\} $speed] $path]
}

# Take the kit's files from KIT_DIR
# The kit's list names them under the build's own kit folder.
proc kit_file {path kit_dir} {
  if {[string match build/kit/* $path]} {
    return $kit_dir/[string range $path [string length build/kit/] end]
  }
  return $path
}

# Read the corner's libraries
proc read_libraries {kit_dir corner extra} {
  require_file $kit_dir/kit.tcl
  source $kit_dir/kit.tcl
  set libraries {}
  foreach library [concat [set kit_libs_[string tolower $corner]] $kit_macro_libs] {
    lappend libraries [kit_file $library $kit_dir]
  }
  foreach library [concat $libraries $extra] {
    require_file $library
    read_liberty $library
  }
}

# Read the constraints behind the built tree
proc read_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  report_parasitic_annotation
}

# Find a pin's slice instance
# A pin or port of the top has none.
proc slice_of {name slices} {
  if {[regexp {^([^/]+)/} $name -> instance] && $instance in $slices} {
    return $instance
  }
  return ""
}

# Tell a port by its name
proc is_port {name} {
  return [expr {[string first / $name] < 0}]
}

# Name a path's class
proc class_of {start_slice end_slice start_port end_port} {
  if {$start_slice ne "" && $start_slice eq $end_slice} {
    return "inside a slice"
  }
  if {$start_slice ne "" && $end_slice ne ""} {
    return "slice to slice"
  }
  if {$start_slice ne ""} {
    return [expr {$end_port ? "slice to port" : "slice to top register"}]
  }
  if {$end_slice ne ""} {
    return [expr {$start_port ? "port to slice" : "top register to slice"}]
  }
  if {$start_port && $end_port} {
    return "port to port"
  }
  return "top only"
}

# Find the slice's pin on a top net
proc macro_pin {top_pin slice direction} {
  set net [get_nets -quiet -of_objects [get_pins $top_pin]]
  if {[llength $net] != 1} {
    error "$top_pin has no single net at the top"
  }
  set found {}
  foreach pin [get_pins -of_objects $net] {
    set name [get_full_name $pin]
    if {[regexp "^[string map {. \\.} $slice]/\[^/\]+$" $name]
        && [get_property $pin direction] eq $direction} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    error "net [get_full_name $net] of $top_pin meets [llength $found] $direction pins of $slice"
  }
  return [lindex $found 0]
}

# Name a pin's instance
proc cell_of {pin} {
  return [get_full_name [get_cells -of_objects [get_pins $pin]]]
}

# Start at a port or register
proc start_of {pin} {
  if {[is_port $pin]} {
    return port:$pin
  }
  return cell:[cell_of $pin]
}

# Give the query that times a flat path at its own level
# A query is a start (port:NAME, cell:NAME or none), the pins passed in order, and an end
# (port:NAME or pin:NAME).
proc level_query {pins class start_slice slices} {
  set first [lindex $pins 0]
  set last [lindex $pins end]
  if {$class eq "inside a slice"} {
    set prefix $start_slice/
    set strip [lmap pin $pins { string range $pin [string length $prefix] end }]
    set start cell:[string range [cell_of $first] [string length $prefix] end]
    return [list irc_slice $start [lrange $strip 0 end-1] pin:[lindex $strip end]]
  }

  # Split the path by level
  set runs {}
  set owner ""
  set run {}
  foreach pin $pins {
    set here [slice_of $pin $slices]
    if {$run ne {} && $here ne $owner} {
      lappend runs [list $owner $run]
      set run {}
    }
    set owner $here
    lappend run $pin
  }
  lappend runs [list $owner $run]

  # Replace slice runs by macro pins
  set passed {}
  set start none
  set end ""
  set count [llength $runs]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $runs $index] owner run
    if {$owner eq ""} {
      set own $run
      if {$index == 0} {
        set start [start_of [lindex $own 0]]
        if {[is_port [lindex $own 0]]} {
          set own [lrange $own 1 end]
        }
      }
      if {$index == $count - 1} {
        set tail [lindex $own end]
        set end [expr {[is_port $tail] ? "port:$tail" : "pin:$tail"}]
        set own [lrange $own 0 end-1]
      }
      lappend passed {*}$own
      continue
    }
    if {$index > 0} {
      set entry [macro_pin [lindex [lindex $runs $index-1] 1 end] $owner input]
      if {$index == $count - 1} {
        set end pin:$entry
      } else {
        lappend passed $entry
      }
    }
    if {$index < $count - 1} {
      lappend passed [macro_pin [lindex [lindex $runs $index+1] 1 0] $owner output]
    }
  }
  if {$end eq ""} {
    error "the path from $first to $last has no end at the top"
  }
  return [list irc_top $start $passed $end]
}

# Find a query's object
proc object_of {word} {
  set kind [lindex [split $word :] 0]
  set name [string range $word [string length $kind:] end]
  switch -- $kind {
    port { return [get_ports $name] }
    cell { return [get_cells $name] }
    pin { return [get_pins $name] }
  }
  error "no object for $word"
}

# Turn a query into options
proc query_options {start passed end} {
  set options {}
  if {$start ne "none"} {
    lappend options -from [object_of $start]
  }
  foreach pin $passed {
    lappend options -through [get_pins $pin]
  }
  lappend options -to [object_of $end]
  return $options
}

# Map a check to its side
proc side_of {check} {
  if {$check ni {setup hold}} {
    error "check $check is neither setup nor hold"
  }
  return [expr {$check eq "setup" ? "max" : "min"}]
}

# Append a path's full report
proc report_path {report title side options} {
  set handle [open $report a]
  puts $handle "### $title"
  close $handle
  report_checks -path_delay $side {*}$options -format full_clock_expanded -fields {slew cap} -digits 2 >> $report
}

# Time the flat design
proc flat_session {kit_dir corner check} {
  set top_netlist [setting LEVEL_TOP_NETLIST build/irc_top/7_eco.v]
  set slice_netlist [setting LEVEL_SLICE_NETLIST build/irc_slice/7_eco.v]
  set top_spef [corner_file [setting LEVEL_TOP_SPEF build/irc_top/7_eco.spef] $corner]
  set slice_spef [corner_file [setting LEVEL_SLICE_SPEF build/irc_slice/7_eco.spef] $corner]
  set sdc [setting LEVEL_TOP_SDC constraints/irc_top_[setting LEVEL_MODE func].sdc]
  set slices [setting LEVEL_SLICES {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}]
  set count [setting LEVEL_COUNT 20]
  set paths_file [setting LEVEL_PATHS ""]
  set report [setting LEVEL_REPORT ""]
  set side [side_of $check]
  foreach path [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
    require_file $path
  }

  # Read both levels
  read_libraries $kit_dir $corner {}
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design irc_top
  foreach slice $slices {
    if {[llength [get_cells -quiet $slice]] != 1} {
      error "the top has no slice instance $slice"
    }
  }
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  read_constraints $sdc
  progress "flat at $corner, [llength [get_cells -hierarchical *]] instances linked"

  # Take the worst paths
  # Each group gives its worst to each endpoint, and the worst of all groups are kept.
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    set pins [lmap point [get_property $end points] { get_full_name [get_property $point pin] }]
    lappend found [list $slack $pins]
  }
  set found [lrange [lsort -real -index 0 [lsort -index 1 $found]] 0 $count-1]
  if {[llength $found] < $count} {
    error "only [llength $found] timed $check paths at $corner"
  }

  # Classify and write each path
  file delete $report
  set handle [open $paths_file w]
  puts $handle [join {check rank class level slice flat_slack_ps startpoint endpoint start passed end} "\t"]
  set rank 0
  foreach item $found {
    incr rank
    lassign $item slack pins
    set first [lindex $pins 0]
    set last [lindex $pins end]
    set start_slice [slice_of $first $slices]
    set end_slice [slice_of $last $slices]
    set class [class_of $start_slice $end_slice [is_port $first] [is_port $last]]
    lassign [level_query $pins $class $start_slice $slices] level start passed end
    puts $handle [join [list $check $rank $class $level [expr {$start_slice ne "" ? $start_slice : $end_slice}] \
                          [format %.2f $slack] $first $last $start $passed $end] "\t"]
    progress [format "%s %2d %-22s %8.2f ps  %s -> %s" $check $rank $class $slack $first $last]

    # Report the flat path
    set flat_passed [lrange $pins [is_port $first] end-1]
    set flat_end [expr {[is_port $last] ? "port:$last" : "pin:$last"}]
    report_path $report "$check $rank $class flat" $side [query_options [start_of $first] $flat_passed $flat_end]
  }
  close $handle
  return 0
}

# Time one level's paths
proc level_session {kit_dir corner check level} {
  set paths_file [setting LEVEL_PATHS ""]
  set result [setting LEVEL_RESULT ""]
  set report [setting LEVEL_REPORT ""]
  set mode [setting LEVEL_MODE func]
  set side [side_of $check]
  require_file $paths_file
  if {$level eq "irc_slice"} {
    set netlist [setting LEVEL_SLICE_NETLIST build/irc_slice/7_eco.v]
    set spef [corner_file [setting LEVEL_SLICE_SPEF build/irc_slice/7_eco.spef] $corner]
    set sdc [setting LEVEL_SLICE_SDC constraints/irc_slice_$mode.sdc]
    set extra {}
  } else {
    set netlist [setting LEVEL_TOP_NETLIST build/irc_top/7_eco.v]
    set spef [corner_file [setting LEVEL_TOP_SPEF build/irc_top/7_eco.spef] $corner]
    set sdc [setting LEVEL_TOP_SDC constraints/irc_top_$mode.sdc]
    set extra [list [corner_file [setting LEVEL_SLICE_LIB build/irc_slice/irc_slice_{corner}.lib] $corner]]
  }
  foreach path [concat $netlist $spef $sdc $extra] {
    require_file $path
  }

  # Read the level
  # At the top the slices are macros of their Liberty view.
  read_libraries $kit_dir $corner $extra
  read_verilog $netlist
  link_design $level
  read_spef $spef
  read_constraints $sdc
  progress "$level at $corner, [llength [get_cells -hierarchical *]] instances linked"

  # Time each path
  set handle [open $paths_file]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  file delete $report
  set out [open $result w]
  puts $out [join {check rank level level_slack_ps} "\t"]
  set timed 0
  foreach line [lrange $lines 1 end] {
    lassign [split $line "\t"] row_check rank class row_level slice flat_slack first last start passed end
    if {$row_level ne $level || $row_check ne $check} {
      continue
    }
    set options [query_options $start $passed $end]
    set slack ""
    foreach path_end [find_timing_paths -path_delay $side {*}$options -group_path_count 1 -endpoint_path_count 1] {
      set value [get_property $path_end slack]
      if {[string is double -strict $value] && abs($value) < 1e20 && ($slack eq "" || $value < $slack)} {
        set slack $value
      }
    }
    if {$slack eq ""} {
      puts $out [join [list $check $rank $level untimed] "\t"]
      progress "$check $rank: UNTIMED at $level: $first -> $last"
    } else {
      puts $out [join [list $check $rank $level [format %.2f $slack]] "\t"]
      progress [format "%s %2d %-22s %8.2f ps at %s" $check $rank $class $slack $level]
      incr timed
    }
    report_path $report "$check $rank $class $level" $side $options
  }
  close $out
  progress "$timed paths timed at $level"
  return 0
}

# Run the session of a role
proc level_paths {} {
  set role [setting LEVEL_ROLE ""]
  set corner [setting LEVEL_CORNER ""]
  set check [setting LEVEL_CHECK ""]
  set kit_dir [setting KIT_DIR build/kit]
  if {$corner ni {SS FF}} {
    error "corner $corner is neither SS nor FF"
  }
  switch -- $role {
    flat { return [flat_session $kit_dir $corner $check] }
    slice { return [level_session $kit_dir $corner $check irc_slice] }
    top { return [level_session $kit_dir $corner $check irc_top] }
  }
  error "role $role is none of flat, slice and top"
}

if {[catch {level_paths} result]} {
  puts "level_paths: FAIL: $result"
  exit 1
}
exit $result
