# Event paths of the activity counters on the sign-off's parasitics

set flow_dir [file normalize [file dirname [info script]]/../flow]
set ::env(CORNERS) SS
source $flow_dir/common/scenes.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/finish_settings.tcl
source $flow_dir/top/slice_views.tcl
source $flow_dir/top/regions.tcl
source $flow_dir/top/eco_settings.tcl
source $flow_dir/top/eco_edits.tcl

foreach name {EVENT_DB EVENT_SPEF EVENT_REPORT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)] && $name ne "EVENT_REPORT"} {
    error "$name is not set or its file is missing"
  }
}
read_db $::env(EVENT_DB)
set ::clock_tree_built 1
read_mode_constraints [list func $SDC_FILE]
read_spef $::env(EVENT_SPEF)
eco_report_event_paths "sign-off parasitics" $::env(EVENT_REPORT)
foreach line [split [exec grep -E {slack|Startpoint|Endpoint} $::env(EVENT_REPORT)] "\n"] {
  puts "event_paths: [string trim $line]"
}
