# Paths from the fabric reset pin to the outputs that it forces

# Give the nets of the combinational cone from a net, forwards or backwards
proc combinational_cone {net direction} {
  set found [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$wanted} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$next && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return $found
}

# Give the nets on the paths from input pins to output pins
proc feedthrough_nets {block inputs outputs} {
  set ahead [dict create]
  foreach port $inputs {
    set ahead [dict merge $ahead [combinational_cone [[$block findBTerm $port] getNet] forward]]
  }
  set nets {}
  foreach port $outputs {
    dict for {name net} [combinational_cone [[$block findBTerm $port] getNet] backward] {
      if {[dict exists $ahead $name] && $name ni $nets} {
        lappend nets $name
      }
    }
  }
  return $nets
}

# Move the registers on the paths from input pins to output pins onto buffers of their own
# Hold on the fabric reset's synchronizer needs delay that its paths from pin to pin to the
# forced outputs have no time for. With its own branch, hold repair delays only the
# synchronizer, and the paths to the outputs are kept from hold repair.
proc split_register_loads {block inputs outputs buffer_master} {
  set moved 0
  set branch 0
  foreach name [feedthrough_nets $block $inputs $outputs] {
    set loads {}
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend loads [sta::db_to_sta_pin $iterm]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set label [regsub -all {[][]} [lindex $inputs 0] _]
    insert_buffer -load_pins $loads -buffer_cell $buffer_master \
      -buffer_name ${label}_register_branch_$branch -net_name ${label}_registers_$branch
    incr branch
    incr moved [llength $loads]
  }
  return $moved
}

# Repair hold with the nets from the kept input pins to the forced outputs untouched
proc repair_hold_keeping {block inputs outputs args} {
  set nets [feedthrough_nets $block $inputs $outputs]
  foreach name $nets {
    set_dont_touch [get_nets $name]
  }
  repair_timing -hold {*}$args
  foreach name $nets {
    unset_dont_touch [get_nets $name]
  }
  return [llength $nets]
}
