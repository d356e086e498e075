# Timing views of a level

# Read the constraints without their driving cells
# The timing model would count the clock port's driving cell into every arc, which a level
# above would then read as hold slack that it does not have.
proc read_view_constraints {sdc copy writer} {
  set source [open $sdc]
  set constraints [open $copy w]
  puts $constraints "# Written by $writer from $sdc, without set_driving_cell"
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $constraints $line
    }
  }
  close $source
  close $constraints
  set ::clock_tree_built 1
  read_sdc $copy
}

# Give the index values of a table template in a Liberty text
proc template_index {text template variable} {
  if {![regexp "lu_table_template\\($template\\)\\s*\\x7b(\[^\\x7d\]*)\\x7d" $text -> body]} {
    error "no table template $template"
  }
  set indices {}
  foreach {-> number name} [regexp -all -inline {variable_(\d)\s*:\s*(\w+)\s*;} $body] {
    dict set indices $name $number
  }
  if {![dict exists $indices $variable]} {
    error "table template $template has no $variable"
  }
  if {![regexp "index_[dict get $indices $variable]\\(\"(\[^\"\]*)\"\\)" $body -> values]} {
    error "table template $template has no index for $variable"
  }
  return [list [dict get $indices $variable] [split $values ","]]
}

# Find the end of the group whose opening brace stands at start
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set at $start} {$at < $length} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $at
        }
      }
    }
  }
  error "a group opened at $start does not close"
}

# Latency-free setup time of an input, in ps, at one input transition
# It is the latest data arrival at the register behind the pin, counted from the pin, plus the
# register's setup time, with the clock's latency left out as the input's max delay reads it.
proc latency_free_setup {port edge transition} {
  set_input_transition $transition $port
  set ends [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no setup path from [get_full_name $port] on its $edge edge"
  }
  set end [lindex $ends 0]
  set at_port [get_property $port arrival_max_$edge]
  return [expr {[sta::time_sta_ui [$end data_arrival_time]] - $at_port + [sta::time_sta_ui [$end margin]]}]
}

# Write the latency-free inputs' setup arcs into a written model
# The model states each input's setup time at the clock pin, which counts the clock tree in.
# An input that the constraints bound by a max delay that ignores clock latency (an
# asynchronous reset into its synchronizer) gets the data path and setup time alone, at every
# clock transition, so that the same bound read at the level above holds for the layout.
proc write_latency_free_arcs {library ports} {
  set handle [open $library]
  set text [read $handle]
  close $handle
  foreach name $ports {
    set port [get_ports $name]
    set pin_at [string first "pin(\"$name\")" $text]
    if {$pin_at < 0} {
      error "the model $library has no pin $name"
    }
    set pin_open [string first "\{" $text $pin_at]
    set pin_close [group_end $text $pin_open]
    set pin_text [string range $text $pin_at $pin_close]
    set patched 0
    foreach edge {rise fall} {
      set pattern "${edge}_constraint\\((\\w+)\\)\\s*\\x7b\\s*values\\((\[^;\]*)\\);"
      set timing_at 0
      while {[regexp -indices -start $timing_at {timing\(\)\s*\{} $pin_text found]} {
        set timing_open [expr {[lindex $found 1]}]
        set timing_close [group_end $pin_text $timing_open]
        set timing_text [string range $pin_text [lindex $found 0] $timing_close]
        set timing_at $timing_close
        if {![regexp {timing_type\s*:\s*setup_rising\s*;} $timing_text]} {
          continue
        }
        if {![regexp -indices $pattern $timing_text table]} {
          continue
        }
        regexp $pattern $timing_text -> template
        lassign [template_index $text $template constrained_pin_transition] position transitions
        lassign [template_index $text $template related_pin_transition] -> clock_transitions
        set row [join [lmap transition $transitions {format %.2f [latency_free_setup $port $edge $transition]}] ","]
        if {$position == 2} {
          set rows [lrepeat [llength $clock_transitions] "\"$row\""]
        } else {
          set rows [lmap value [split $row ","] {string cat "\"" [join [lrepeat [llength $clock_transitions] $value] ","] "\""}]
        }
        set table_text "${edge}_constraint($template) \{\n values([join $rows ",\\\n "]);"
        set start [expr {[lindex $found 0] + [lindex $table 0]}]
        set end [expr {[lindex $found 0] + [lindex $table 1]}]
        set pin_text [string replace $pin_text $start $end $table_text]
        set timing_at [expr {$timing_at + [string length $table_text] - ($end - $start + 1)}]
        incr patched
      }
    }
    set_input_transition 0 $port
    if {$patched == 0} {
      error "the model $library has no setup arc on $name"
    }
    set text [string replace $text $pin_at $pin_close $pin_text]
    puts "views: $name takes its latency-free setup time in $patched tables"
  }
  set handle [open $library w]
  puts -nonewline $handle $text
  close $handle
}

# Setup or hold time of an input at its clock pin, in ps, from the slacks of the timed layout
# Clock uncertainty is zero here, so the figure is the model's arc. An input with paths
# straight to an output takes only its paths that end at a register or a block.
proc measured_check {port edge side period through} {
  if {$through} {
    set slack ""
    foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 50 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[llength [get_ports -quiet [get_full_name [get_property $end endpoint]]]] == 0} {
        set slack [get_property $end slack]
        break
      }
    }
  } else {
    set slack [get_property $port slack_${side}_$edge]
  }
  if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
    error "no $side path from [get_full_name $port] on its $edge edge"
  }
  set at_port [get_property $port arrival_${side}_$edge]
  if {$side eq "max"} {
    return [expr {$period - $slack - $at_port}]
  }
  return [expr {$at_port - $slack}]
}

# Add the midpoint of every step wider than 5 ps to a table index
proc refined_index {values} {
  set refined [list [lindex $values 0]]
  foreach low [lrange $values 0 end-1] high [lrange $values 1 end] {
    if {$high - $low > 5.0} {
      lappend refined [format %.4g [expr {($low + $high) / 2.0}]]
    }
    lappend refined $high
  }
  return $refined
}

# Write measured setup and hold tables into a written model
# The writer takes each input net's wire delay at a single input transition, whereas on a long
# net it grows with the transition (1.7 ps from 0 to 40 ps on a bin input of the top at SS),
# so its setup times fell short of the layout's. Each input's setup and hold tables are
# measured instead on the timed layout, all inputs at once, at every point of their own index
# with the midpoint of each wider step added, since the setup time curves between the writer's
# points by up to 1.2 ps.
proc write_measured_checks {library skipped} {
  set handle [open $library]
  set text [read $handle]
  close $handle

  # Gather the check tables of every input
  set through_inputs {}
  foreach {-> name} [regexp -all -inline {related_pin\s*:\s*"([^"]+)"\s*;\s*timing_sense\s*:\s*\w+\s*;\s*timing_type\s*:\s*combinational} $text] {
    lappend through_inputs $name
  }
  set tables {}
  set clock_transitions {}
  foreach {span} [regexp -all -indices -inline {pin\("[^"]+"\)\s*\x7b} $text] {
    set pin_at [lindex $span 0]
    regexp -start $pin_at {pin\("([^"]+)"\)} $text -> name
    set pin_close [group_end $text [lindex $span 1]]
    set pin_text [string range $text $pin_at $pin_close]
    if {$name in $skipped || ![regexp {direction\s*:\s*input\s*;} $pin_text] || [regexp {clock\s*:\s*true\s*;} $pin_text]} {
      continue
    }
    set timing_at 0
    while {[regexp -indices -start $timing_at {timing\(\)\s*\x7b} $pin_text found]} {
      set timing_close [group_end $pin_text [lindex $found 1]]
      set timing_text [string range $pin_text [lindex $found 0] $timing_close]
      set timing_at $timing_close
      if {![regexp {timing_type\s*:\s*(setup|hold)_rising\s*;} $timing_text -> kind]} {
        continue
      }
      regexp {related_pin\s*:\s*"([^"]+)"} $timing_text -> clock_pin
      foreach edge {rise fall} {
        if {![regexp "${edge}_constraint\\((\\w+)\\)" $timing_text -> template]} {
          error "the $kind arc of $name in $library has no ${edge}_constraint table"
        }
        lassign [template_index $text $template related_pin_transition] clock_position clocks
        lassign [template_index $text $template constrained_pin_transition] -> transitions
        set clocks [refined_index $clocks]
        set transitions [refined_index $transitions]
        if {![dict exists $clock_transitions $clock_pin]} {
          dict set clock_transitions $clock_pin $clocks
        } elseif {$clocks ne [dict get $clock_transitions $clock_pin]} {
          error "the check tables of $library differ in the transitions of $clock_pin"
        }
        lappend tables [list $name $kind $edge $template $clock_position $transitions $clock_pin]
      }
    }
  }
  if {[llength $tables] == 0} {
    error "the model $library has no setup or hold table on an input"
  }

  # Time every input at each point of the tables
  set clock_ports [dict keys $clock_transitions]
  set clock_points [llength [lindex [dict values $clock_transitions] 0]]
  foreach clocks [dict values $clock_transitions] {
    if {[llength $clocks] != $clock_points} {
      error "the check tables of $library differ in their number of clock transitions"
    }
  }
  set periods {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set periods [get_full_name $source] [get_property $clock period]
    }
  }
  set points [llength [lindex [lindex $tables 0] 5]]
  foreach table $tables {
    if {[llength [lindex $table 5]] != $points} {
      error "the check tables of $library differ in their number of points"
    }
  }
  set_clock_uncertainty 0 [all_clocks]
  set figures {}
  for {set clock_point 0} {$clock_point < $clock_points} {incr clock_point} {
    for {set point 0} {$point < $points} {incr point} {
      foreach clock_port $clock_ports {
        set_input_transition [lindex [dict get $clock_transitions $clock_port] $clock_point] [get_ports $clock_port]
      }
      foreach table $tables {
        lassign $table name kind edge template clock_position transitions
        set_input_transition [lindex $transitions $point] [get_ports $name]
      }
      foreach table $tables {
        lassign $table name kind edge template clock_position transitions clock_pin
        if {![dict exists $periods $clock_pin]} {
          error "no clock stands on the pin $clock_pin of $name's $kind arc"
        }
        set period [dict get $periods $clock_pin]
        set figure [measured_check [get_ports $name] $edge [expr {$kind eq "setup" ? "max" : "min"}] \
                      $period [expr {$name in $through_inputs}]]
        dict lappend figures [list $name $kind $edge] [format %.2f $figure]
      }
    }
  }
  set_input_transition 0 [all_inputs]

  # Replace each table with its measured values, on a template of its own index
  set templates {}
  foreach table $tables {
    lassign $table name kind edge template clock_position transitions clock_pin
    set values [dict get $figures [list $name $kind $edge]]
    set rows {}
    for {set row 0} {$row < $clock_points} {incr row} {
      lappend rows [lrange $values [expr {$row * $points}] [expr {($row + 1) * $points - 1}]]
    }
    set index [list [dict get $clock_transitions $clock_pin] $transitions]
    if {![dict exists $templates $index]} {
      dict set templates $index measured_check_[dict size $templates]
    }
    set table_text "${edge}_constraint([dict get $templates $index]) \x7b\n values([join [lmap row $rows {string cat \" [join $row ,] \"}] ",\\\n "]);"
    set pin_at [string first "pin(\"$name\")" $text]
    set pin_close [group_end $text [string first "\x7b" $text $pin_at]]
    set pin_text [string range $text $pin_at $pin_close]
    set timing_at 0
    set done 0
    while {!$done && [regexp -indices -start $timing_at {timing\(\)\s*\x7b} $pin_text found]} {
      set timing_close [group_end $pin_text [lindex $found 1]]
      set timing_text [string range $pin_text [lindex $found 0] $timing_close]
      set timing_at $timing_close
      if {![regexp "timing_type\\s*:\\s*${kind}_rising\\s*;" $timing_text]} {
        continue
      }
      set pattern "${edge}_constraint\\($template\\)\\s*\\x7b\\s*values\\(\[^;\]*\\);"
      if {![regexp -indices $pattern $timing_text span]} {
        error "the $kind arc of $name lost its ${edge}_constraint table"
      }
      set start [expr {[lindex $found 0] + [lindex $span 0]}]
      set end [expr {[lindex $found 0] + [lindex $span 1]}]
      set pin_text [string replace $pin_text $start $end $table_text]
      set done 1
    }
    set text [string replace $text $pin_at $pin_close $pin_text]
  }
  set template_text ""
  dict for {index template} $templates {
    lassign $index clocks transitions
    append template_text "\n  lu_table_template($template) \x7b\n    variable_1 : related_pin_transition;\n"
    append template_text "    variable_2 : constrained_pin_transition;\n"
    append template_text "    index_1(\"[join $clocks ,]\");\n    index_2(\"[join $transitions ,]\");\n  \x7d"
  }
  set last [lindex [regexp -all -indices -inline {lu_table_template\(\w+\)\s*\x7b} $text] end]
  if {$last eq ""} {
    error "the model $library has no table template"
  }
  set after [group_end $text [lindex $last 1]]
  set text [string replace $text $after $after "\x7d$template_text"]
  set handle [open $library w]
  puts -nonewline $handle $text
  close $handle
  puts "views: [llength $tables] setup and hold tables of [llength [lsort -unique [lmap table $tables {lindex $table 0}]]] inputs measured at [expr {$clock_points * $points}] points, on [dict size $templates] templates"
}
