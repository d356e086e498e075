# Port timing of a level's layout or of its timing model

proc setting {name {default ""}} {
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

# Record the delay and clock of each port as the constraints set them
# The constraints' own set_input_delay and set_output_delay are called as written; the wrapper
# notes, for each port, the clock and the -max and -min values, which the figures below undo.
array set ::port_delay {}
array set ::port_clock {}
proc record_delay {command arguments} {
  set sides {max min}
  set clock ""
  set value ""
  set objects {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -clock { incr i; set clock [lindex $arguments $i] }
      -reference_pin { incr i }
      -max { set sides max }
      -min { set sides min }
      -add_delay - -rise - -fall - -clock_fall - -network_latency_included - -source_latency_included {}
      default {
        if {$value eq ""} {
          set value $word
        } else {
          set objects $word
        }
      }
    }
  }
  foreach port [get_ports $objects] {
    set name [get_full_name $port]
    foreach side $sides {
      if {[info exists ::port_delay($command,$name,$side)] && $::port_delay($command,$name,$side) != $value} {
        error "$command: $name gets a second $side delay; the check takes one budget a port"
      }
      set ::port_delay($command,$name,$side) $value
    }
    set ::port_clock($command,$name) [get_name [get_clocks $clock]]
  }
}
# The command is wrapped where it is defined and where it is imported, so that the
# constraints reach the wrapper in whichever namespace they are read.
foreach command {set_input_delay set_output_delay} {
  set origin [namespace origin ::$command]
  rename $origin ::model_check_original_$command
  catch {rename ::$command ""}
  set body [string map [list COMMAND $command] {
    record_delay COMMAND $args
    uplevel 1 [list ::model_check_original_COMMAND {*}$args]
  }]
  proc $origin {args} $body
  if {$origin ne "::$command"} {
    proc ::$command {args} $body
  }
}

# Read the constraints without their driving cells, and with plain delays on the clock
proc read_constraints {sdc work} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set kept {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend kept $line
    }
  }
  set copy $work/[file rootname [file tail $sdc]]_check.sdc
  set handle [open $copy w]
  puts $handle "# Written by scripts/model_check.tcl from $sdc, without set_driving_cell"
  puts $handle [join $kept "\n"]
  close $handle
  set ::clock_tree_built 0
  read_sdc $copy
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
}

proc period_of {clock} {
  return [get_property [get_clocks $clock] period]
}

# Is an endpoint or startpoint pin a port of the design?
proc is_port {pin} {
  return [expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0}]
}

# Worst slack of the paths from an input that end at a register or macro, and of those that
# end at an output, each with the far end's name; "" where there is none
proc input_slacks {port side} {
  set to_register ""
  set through {}
  foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 200 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    if {[is_port $end]} {
      set name [get_full_name $end]
      if {![dict exists $through $name]} {
        dict set through $name $slack
      }
    } elseif {$to_register eq ""} {
      set to_register $slack
    }
  }
  return [list $to_register $through]
}

# Worst slack of the paths into an output that start at a register or macro
proc output_slack {port side} {
  foreach path [find_timing_paths -to $port -path_delay $side -group_path_count 200 -endpoint_path_count 200] {
    if {![is_port [get_property $path startpoint]]} {
      return [get_property $path slack]
    }
  }
  return ""
}

proc finite {slack} {
  return [expr {$slack ne "" && [string is double -strict $slack] && abs($slack) < 1e20}]
}

proc time_ports {handle slew} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  lassign [split $slew /] clock_slew data_slew
  if {$data_slew eq ""} {
    set data_slew $clock_slew
  }
  if {![string is double -strict $clock_slew] || ![string is double -strict $data_slew]} {
    error "input transition $slew is neither a number nor a clock/data pair"
  }
  foreach port [all_inputs] {
    set_input_transition [expr {[get_full_name $port] in $clock_ports ? $clock_slew : $data_slew}] $port
  }
  set rows 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    if {![info exists ::port_clock(set_input_delay,$name)]} {
      puts $handle [join [list $slew $name untimed - - -] "\t"]
      incr rows
      continue
    }
    set clock $::port_clock(set_input_delay,$name)
    set period [period_of $clock]
    lassign [input_slacks $port max] setup_slack through_max
    lassign [input_slacks $port min] hold_slack through_min
    set timed 0
    if {[finite $setup_slack]} {
      set value [expr {$period - $::port_delay(set_input_delay,$name,max) - $setup_slack}]
      puts $handle [join [list $slew $name setup $clock - [format %.2f $value]] "\t"]
      incr timed
    }
    if {[finite $hold_slack]} {
      set value [expr {$::port_delay(set_input_delay,$name,min) - $hold_slack}]
      puts $handle [join [list $slew $name hold $clock - [format %.2f $value]] "\t"]
      incr timed
    }
    dict for {output slack} $through_max {
      if {[finite $slack] && [info exists ::port_clock(set_output_delay,$output)]} {
        set out_clock $::port_clock(set_output_delay,$output)
        set value [expr {[period_of $out_clock] - $::port_delay(set_output_delay,$output,max)
                         - $::port_delay(set_input_delay,$name,max) - $slack}]
        puts $handle [join [list $slew $name through_late $out_clock $output [format %.2f $value]] "\t"]
        incr timed
      }
    }
    dict for {output slack} $through_min {
      if {[finite $slack] && [info exists ::port_clock(set_output_delay,$output)]} {
        set value [expr {$slack - $::port_delay(set_input_delay,$name,min) - $::port_delay(set_output_delay,$output,min)}]
        puts $handle [join [list $slew $name through_early $::port_clock(set_output_delay,$output) $output [format %.2f $value]] "\t"]
        incr timed
      }
    }
    if {$timed == 0} {
      puts $handle [join [list $slew $name untimed $clock - -] "\t"]
    }
    incr rows
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![info exists ::port_clock(set_output_delay,$name)]} {
      puts $handle [join [list $slew $name untimed - - -] "\t"]
      incr rows
      continue
    }
    set clock $::port_clock(set_output_delay,$name)
    set late_slack [output_slack $port max]
    set early_slack [output_slack $port min]
    set timed 0
    if {[finite $late_slack]} {
      set value [expr {[period_of $clock] - $::port_delay(set_output_delay,$name,max) - $late_slack}]
      puts $handle [join [list $slew $name late $clock - [format %.2f $value]] "\t"]
      incr timed
    }
    if {[finite $early_slack]} {
      set value [expr {$early_slack - $::port_delay(set_output_delay,$name,min)}]
      puts $handle [join [list $slew $name early $clock - [format %.2f $value]] "\t"]
      incr timed
    }
    if {$timed == 0} {
      puts $handle [join [list $slew $name untimed $clock - -] "\t"]
    }
    incr rows
  }
  return $rows
}

# Write a wrapper that gives the model's cell one net a port
proc write_wrapper {ports_file cell path} {
  set handle [open $ports_file]
  set buses {}
  set directions {}
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line "\t"] name direction
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      dict set buses $name {}
    }
    dict set directions [expr {[regexp {^(.*)\[\d+\]$} $name -> base] ? $base : $name}] $direction
  }
  close $handle
  set declarations {}
  set connections {}
  dict for {base bits} $buses {
    set direction [dict get $directions $base]
    if {[llength $bits] > 0} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    } else {
      set range ""
    }
    lappend declarations "  $direction $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set handle [open $path w]
  puts $handle "// Written by scripts/model_check.tcl: the $cell model with one net a port"
  puts $handle "module ${cell}_model_check ([join [dict keys $buses] {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  $cell u_model (\n[join $connections ",\n"]\n  );"
  puts $handle "endmodule"
  close $handle
}

proc model_check {} {
  set role [setting MODEL_ROLE]
  set level [setting MODEL_LEVEL]
  set corner [setting MODEL_CORNER]
  set kit_dir [setting KIT_DIR build/kit]
  set sdc [setting MODEL_SDC]
  set out [setting MODEL_OUT]
  set slews [setting MODEL_SLEWS "0 40"]
  set work [file dirname $out]
  file mkdir $work
  if {$corner ni {SS TT FF}} {
    error "corner $corner is none of SS, TT and FF"
  }
  require_file $kit_dir/kit.tcl
  require_file $sdc
  source $kit_dir/kit.tcl
  foreach library [concat [set kit_libs_[string tolower $corner]] $kit_macro_libs] {
    require_file $library
    read_liberty $library
  }

  if {$role eq "layout"} {
    set db [setting MODEL_DB]
    set spef [setting MODEL_SPEF]
    require_file $db
    require_file $spef
    foreach library [split [setting MODEL_BLOCK_LIBS " "] " "] {
      if {$library ne ""} {
        require_file $library
        read_liberty $library
      }
    }
    read_db $db
    if {[[ord::get_db_block] getName] ne $level} {
      error "$db holds [[ord::get_db_block] getName], not $level"
    }
    read_constraints $sdc $work
    read_spef $spef
    set handle [open [file rootname $out].ports w]
    puts $handle "# ports of $level, written by scripts/model_check.tcl"
    foreach port [concat [all_inputs] [all_outputs]] {
      puts $handle "[get_full_name $port]\t[expr {[get_property $port direction] eq "input" ? "input" : "output"}]"
    }
    close $handle
  } elseif {$role eq "model"} {
    set library [setting MODEL_LIB]
    set ports_file [setting MODEL_PORTS]
    require_file $library
    require_file $ports_file
    read_liberty $library
    set wrapper $work/${level}_model_check.v
    write_wrapper $ports_file $level $wrapper
    read_verilog $wrapper
    link_design ${level}_model_check
    read_constraints $sdc $work
  } else {
    error "MODEL_ROLE is $role, neither layout nor model"
  }

  set handle [open $out w]
  puts $handle "# $level $role at $corner, written by scripts/model_check.tcl"
  puts $handle [join {slew_ps port kind clock to value_ps} "\t"]
  foreach slew $slews {
    set rows [time_ports $handle $slew]
    puts "model_check: $level $role $corner: $rows ports timed at an input transition of $slew ps"
  }
  close $handle
}

if {[catch {model_check} result]} {
  puts "model_check: FAIL: $result"
  exit 1
}
exit 0
