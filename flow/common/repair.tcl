# Repairs shared by the stages after placement

# List the buffers in the tree of a net
proc net_buffers {net} {
  set buffers {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}

# Repair slew and load with margins for extraction, the scan enable tree too
# The scan enable buffers are kept from removal, since no timing holds them under case analysis,
# so they are freed for this repair alone and kept again with any buffer that it adds. Under case
# analysis the router also takes the tree's slews as settled, which the sign-off timer does not,
# so the case analysis is lifted for the repair and each mode's constraints are read again after.
proc repair_design_margins {block scan_enable_port slew_margin cap_margin modes} {
  set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
  foreach buffer [net_buffers $scan_enable_net] {
    $buffer setDoNotTouch 0
  }
  foreach {mode sdc} $modes {
    set_scene [mode_scene $modes $mode]
    unset_case_analysis [get_ports $scan_enable_port]
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  read_mode_constraints $modes
  set buffers [net_buffers $scan_enable_net]
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
  puts "repair: $scan_enable_port drives [llength $buffers] buffers"
}

# Run a repair with the scan output buffers free to be sized
# Each buffer stands by the last flop of its chain and drives the wire to its port, which may
# cross the die. It is kept from removal, so it is freed for the repair and kept again after.
proc repair_scan_outputs {block scan_out_port repair} {
  set buffers {}
  foreach bterm [$block getBTerms] {
    if {![string match "${scan_out_port}\\\[*" [$bterm getName]]} {
      continue
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend buffers [$driver getInst]
      [$driver getInst] setDoNotTouch 0
    }
  }
  uplevel 1 $repair
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
  puts "repair: [llength $buffers] scan output buffers sized with the repair"
}

# Buffer each input whose net still meets a cell other than a buffer
# The clock tree stage lets a register take an input straight from its pin, and the repairs
# mostly put a buffer there later. Sign-off wants a buffer at every port, so the last stage
# buffers the inputs that are left bare.
proc buffer_bare_inputs {block buffer_cell} {
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set name [regsub -all {[][]} [$bterm getName] _]
    set box [$bterm getBBox]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name ${name}_input_buffer \
                  -net_name ${name}_input_buffered \
                  -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yMin]) / $dbu - 1.0}]]]
    set_dont_touch $buffer
    puts "eco: buffered input [$bterm getName], which met a cell other than a buffer"
    incr buffered
  }
  return $buffered
}
