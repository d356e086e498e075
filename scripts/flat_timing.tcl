# Flat timing of the top with its slices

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

# Return the worst slack of one kind, or an empty string where no path is timed
proc worst_of {kind} {
  set slack [worst_slack -$kind]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

proc rounded {value} {
  return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

proc flat_timing {} {
  # Take every input from the environment, so that one script serves each mode and corner
  # Without the parasitics of both levels, wires count as nothing and clocks as ideal, so the
  # figures are only an estimate.
  set corner [setting FLAT_CORNER SS]
  set mode [setting FLAT_MODE func]
  set kit_dir [setting KIT_DIR build/kit]
  set top_netlist [setting FLAT_TOP_NETLIST build/irc_top/3_place.v]
  set slice_netlist [setting FLAT_SLICE_NETLIST build/irc_slice/3_place.v]
  set top_spef [setting FLAT_TOP_SPEF ""]
  set slice_spef [setting FLAT_SLICE_SPEF ""]

  # Name the corner's own parasitics by {corner} (SS, FF) or {speed} (slow, fast) in a path
  set speed [expr {$corner eq "FF" ? "fast" : "slow"}]
  set top_spef [string map [list \{corner\} $corner \{speed\} $speed] $top_spef]
  set slice_spef [string map [list \{corner\} $corner \{speed\} $speed] $slice_spef]
  set report [setting FLAT_REPORT ""]
  set sdc constraints/irc_top_$mode.sdc
  set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}

  if {$corner ni {SS FF}} {
    error "corner $corner is neither SS nor FF"
  }
  if {($top_spef eq "") != ($slice_spef eq "")} {
    error "give the parasitics of both levels or of neither"
  }
  set extracted [expr {$top_spef ne ""}]
  foreach path [list $kit_dir/kit.tcl $top_netlist $slice_netlist $sdc] {
    require_file $path
  }
  if {$extracted} {
    require_file $top_spef
    require_file $slice_spef
  }

  # Read the corner's libraries and both netlists
  source $kit_dir/kit.tcl
  set libraries [concat [set kit_libs_[string tolower $corner]] $kit_macro_libs]
  foreach library $libraries {
    require_file $library
    read_liberty $library
  }
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design irc_top
  puts "flat_timing: $mode at $corner, [llength [get_cells -hierarchical *]] instances linked"

  # Read the parasitics, each slice's under its own instance
  if {$extracted} {
    read_spef $top_spef
    foreach slice $slices {
      read_spef -path $slice $slice_spef
    }
  }

  # Apply the mode's constraints
  # Behind a built tree, the port budgets count from the mean clock arrival that the
  # constraints measure, so the tree is declared before they are read.
  if {$extracted} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {$extracted} {
    set_propagated_clock [all_clocks]
    report_parasitic_annotation
  } else {
    puts "flat_timing: ESTIMATE without parasitics and with ideal clocks"
  }

  # Report the figures and the worst paths
  set setup_wns [worst_of max]
  set hold_wns [worst_of min]
  set setup_tns [total_negative_slack -max]
  set hold_tns [total_negative_slack -min]
  set kind [expr {$extracted ? "extracted" : "estimate"}]
  set line [format "flat_timing: %s %s %s setup_wns_ps %s setup_tns_ps %.1f hold_wns_ps %s hold_tns_ps %.1f" \
              $mode $corner $kind [rounded $setup_wns] $setup_tns [rounded $hold_wns] $hold_tns]
  puts $line
  if {$report ne ""} {
    file mkdir [file dirname $report]
    set handle [open $report w]
    puts $handle $line
    close $handle
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report
  }
  report_checks -path_delay max -digits 1
  report_checks -path_delay min -digits 1

  if {$setup_wns eq "" || $hold_wns eq ""} {
    error "no timed path in $mode at $corner"
  }
  if {$setup_wns < 0 || $hold_wns < 0} {
    puts "flat_timing: FAIL: $mode at $corner misses timing"
    return 1
  }
  puts "flat_timing: PASS: $mode at $corner"
  return 0
}

if {[catch {flat_timing} result]} {
  puts "flat_timing: FAIL: $result"
  exit 1
}
exit $result
