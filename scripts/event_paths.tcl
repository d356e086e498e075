# Event paths of the activity counters

set flow_dir [file normalize [file dirname [info script]]/../flow]
set ::env(CORNERS) SS
source $flow_dir/common/scenes.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/finish_settings.tcl
source $flow_dir/top/slice_views.tcl

# Segments from the output register to the counters, registered at tap B and tap A
set event_source {u_egress.out_valid* u_egress.out_status*}
set event_stages {u_tap_b_event.* u_tap_a_event.* u_cfg_regs.u_*_counter.*}

foreach name {EVENT_DB EVENT_PARASITICS EVENT_REPORT EVENT_STAGE} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach name {EVENT_DB EVENT_PARASITICS} {
  if {$::env($name) ne "placement" && ![file exists $::env($name)]} {
    error "$name names $::env($name), which is missing"
  }
}
read_db $::env(EVENT_DB)
set ::clock_tree_built [expr {$::env(EVENT_PARASITICS) ne "placement"}]
read_mode_constraints [list func $SDC_FILE]
if {$::env(EVENT_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(EVENT_PARASITICS)
}

# Report the worst setup path of each segment at SS
set report $::env(EVENT_REPORT)
set handle [open $report w]
puts $handle "$::env(EVENT_STAGE): worst setup path of each event segment at SS"
close $handle
set from [get_cells $event_source]
foreach stage $event_stages {
  set to [get_cells $stage]
  if {[llength $from] == 0 || [llength $to] == 0} {
    error "event paths: no cell matches the segment to $stage"
  }
  report_checks -scene SS -path_delay max -from $from -to $to -fields {slew cap fanout} >> $report
  set from $to
}
set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} [read [set handle [open $report]]]]
close $handle
if {[llength $slacks] != 2 * [llength $event_stages]} {
  error "event paths: [expr {[llength $slacks] / 2}] slacks in $report, not [llength $event_stages]"
}
foreach {line slack} $slacks stage $event_stages {
  puts [format "event_paths: %s, segment to %s, slack %+.1f ps" $::env(EVENT_STAGE) $stage $slack]
}
