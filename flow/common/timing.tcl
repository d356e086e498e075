# Timing figures of every scene

# Print the setup and hold slack of each scene and write them to a report
proc report_scene_timing {stage file} {
  set lines {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    lappend lines [format "%s: %-9s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %7.1f ps TNS %9.1f ps" \
                     $stage $name \
                     [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
                     [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
                     [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
                     [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  set handle [open $file w]
  foreach line $lines {
    puts $line
    puts $handle $line
  }
  close $handle
}

# Print the mean clock arrival at the registers and its spread in each scene of the first mode
# The mean is what the port budgets count from and what the top balances its own tree to.
proc report_clock_arrivals {stage clock file} {
  set handle [open $file w]
  set block [ord::get_db_block]
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    if {[string match *_* $scene]} {
      continue
    }
    set pins [dict filter $pins script {pin time} {
      expr {![[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]}
    }]
    set times [dict values $pins]
    set line [format "%s: %s at %s mean arrival %.1f ps, %.1f to %.1f ps, spread %.1f ps over %d registers" \
                $stage $clock $scene [::clock_arrival::mean $pins] [tcl::mathfunc::min {*}$times] \
                [tcl::mathfunc::max {*}$times] \
                [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
    puts $line
    puts $handle $line
  }
  close $handle
}

# Fail on any cell of the SLVT flavour
proc check_threshold_voltages {block} {
  foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      error "[$inst getName] is an SLVT cell ([[$inst getMaster] getName])"
    }
  }
}

# Extract the routed wires and time them at every corner
proc extract_and_read {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}
