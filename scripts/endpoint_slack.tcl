# Endpoint slack of a routed top

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/common/scenes.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/finish_settings.tcl
source $flow_dir/top/slice_views.tcl

set database $::env(ENDPOINT_DB)
set parasitics $::env(ENDPOINT_SPEF)
set out_dir $::env(ENDPOINT_OUT)
set changed_file [expr {[info exists ::env(ENDPOINT_CHANGED)] ? $::env(ENDPOINT_CHANGED) : ""}]
foreach path [list $database $parasitics] {
  if {![file isfile $path]} {
    error "endpoint slack: $path is missing"
  }
}
file mkdir $out_dir

read_db $database
set ::clock_tree_built 1
read_mode_constraints $TIMING_MODES
read_spef $parasitics
set block [ord::get_db_block]
set corner [lindex $scene_corners 0]

# Write the worst slack of every endpoint in each mode
foreach {mode sdc} $TIMING_MODES {
  set scene [mode_scene $TIMING_MODES $mode]
  foreach kind {max min} {
    set file $out_dir/${mode}_${corner}_$kind.txt
    puts "endpoint slack: $mode $kind at $corner to $file"
    report_checks -scene $scene -path_delay $kind -format end -group_path_count 1000000 \
      -endpoint_path_count 1 > $file
  }
}

# Walk forward from pins through the logic to the pins that end a path
# A pin of a register, memory or slice ends the walk, as does an output port. Names come as
# the timing reports print them.
proc endpoint_name {inst_name pin_name} {
  return [string map {\\[ [ \\] ]} $inst_name]/$pin_name
}

proc reached_endpoints {nets} {
  set ends [dict create]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set ends [$bterm getName] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        dict set ends [endpoint_name [$inst getName] [[$iterm getMTerm] getName]] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $ends]
}

# Name the endpoints that a changed net reaches
# A data endpoint is touched when a changed net drives its fan-in, and every data input and
# fan-out endpoint of a register is touched when its clock comes through a changed clock net.
if {$changed_file ne ""} {
  set handle [open $changed_file]
  set changed [split [string trim [read $handle]] "\n"]
  close $handle
  set changed_signal_nets {}
  set clock_nets {}
  set missing 0
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr missing
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets $net
    } else {
      lappend changed_signal_nets $net
    }
  }
  if {$missing > 0} {
    error "endpoint slack: $missing changed nets are not in $database"
  }

  # Walk the changed clock nets through buffers and clock gates down to their registers
  set registers [dict create]
  set visited [dict create]
  while {[llength $clock_nets] > 0} {
    set net [lindex $clock_nets 0]
    set clock_nets [lrange $clock_nets 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set clock_outputs {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
          lappend clock_outputs [$output getNet]
        }
      }
      if {[llength $clock_outputs] > 0} {
        lappend clock_nets {*}$clock_outputs
      } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        dict set registers [$inst getName] 1
      }
    }
  }
  set clocked_inputs {}
  set clocked_nets {}
  dict for {name _} $registers {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend clocked_nets [$iterm getNet]
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [[$iterm getNet] getSigType] ni {CLOCK POWER GROUND}} {
        lappend clocked_inputs [endpoint_name $name [[$iterm getMTerm] getName]]
      }
    }
  }
  puts "endpoint slack: [llength $changed] changed nets, [dict size $registers] registers on changed clock nets"

  # Collect the touched endpoints
  set touched [dict create]
  foreach name $clocked_inputs {
    dict set touched $name 1
  }
  foreach name [reached_endpoints [concat $changed_signal_nets $clocked_nets]] {
    dict set touched $name 1
  }
  set handle [open $out_dir/touched.txt w]
  puts $handle [join [lsort [dict keys $touched]] "\n"]
  close $handle
  puts "endpoint slack: [dict size $touched] touched pins"
}
