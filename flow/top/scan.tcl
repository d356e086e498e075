# Top scan insertion

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl
source $flow_dir/top/settings.tcl

read_lef $SLICE_LEF
read_db $RESULTS_DIR/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Swap the flops for their scan twins
set scan_enable_net [net_of_port $block $SCAN_ENABLE_PORT]
scan_swap_flops $block $scan_enable_net $SCAN_INVERTER
scan_check_clock_gates $block $scan_enable_net
global_connect

# Place once to order the chains
global_placement -density $SCAN_PLACE_DENSITY
report_stage $block "scan placement"

# Sort the flops by clock domain
set flops {}
set slices {}
foreach inst [$block getInsts] {
  if {[scan_is_flop [[$inst getMaster] getName]]} {
    lappend flops $inst
  } elseif {[[$inst getMaster] getName] eq $SLICE_MASTER} {
    lappend slices $inst
  }
}
set pairs [scan_synchronizer_pairs $flops $SCAN_SYNCHRONIZER_PATTERN]
set seconds [lmap first [dict keys $pairs] {[dict get $pairs $first] getName}]
set domains [dict create $SCAN_CORE_CLOCK {} $SCAN_FABRIC_CLOCK {}]
foreach inst $flops {
  if {[$inst getName] in $seconds} {
    continue
  }
  set clock [scan_clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "flop [$inst getName] is clocked by $clock, which has no chain"
  }
  dict lappend domains $clock $inst
}
set core_flops [dict get $domains $SCAN_CORE_CLOCK]
set fabric_flops [dict get $domains $SCAN_FABRIC_CLOCK]
puts "scan: [llength $core_flops] $SCAN_CORE_CLOCK and [llength $fabric_flops] $SCAN_FABRIC_CLOCK flops,\
      [dict size $pairs] synchronizers keep their second stage next in the chain"

# Share the core flops out by place, west to east, so that the chains come out even
set total [expr {[llength $flops] - [llength $seconds]}]
set quotas {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set quota [expr {($chain + 1) * $total / $SCAN_CHAINS - $chain * $total / $SCAN_CHAINS}]
  if {$chain == $SCAN_FABRIC_CHAIN} {
    set quota [expr {max(0, $quota - [llength $fabric_flops])}]
  }
  lappend quotas $quota
}
set members [lrepeat $SCAN_CHAINS {}]
set chain 0
set items [lmap inst $core_flops {list $inst {*}[inst_centre $inst]}]
foreach item [lsort -integer -index 1 $items] {
  for {set tries 0} {[lindex $quotas $chain] == 0 && $tries < $SCAN_CHAINS} {incr tries} {
    set chain [expr {($chain + 1) % $SCAN_CHAINS}]
  }
  lset quotas $chain [expr {[lindex $quotas $chain] - 1}]
  lset members $chain [concat [lindex $members $chain] [list $item]]
  set chain [expr {($chain + 1) % $SCAN_CHAINS}]
}

# Give each chain one slice chain in every column
# Chains 0 to 7 thread the south row and chains 8 to 15 the north row, slice chain j of chain k
# being k mod 8.
set west_strip_end [expr {round(($WEST_STRIP - $SLICE_HALO) * $dbu)}]
set segments [lrepeat $SCAN_CHAINS {}]
foreach slice $slices {
  regexp {([0-9]+)$} [$slice getName] -> index
  set row [expr {$index / $SLICE_COLUMNS}]
  for {set slice_chain 0} {$slice_chain < $SLICE_SCAN_CHAINS} {incr slice_chain} {
    set chain [expr {$row * $SLICE_SCAN_CHAINS + $slice_chain}]
    set input [$slice findITerm "${SCAN_IN_PORT}\[$slice_chain\]"]
    set output [$slice findITerm "${SCAN_OUT_PORT}\[$slice_chain\]"]
    lset segments $chain [concat [lindex $segments $chain] \
                            [list [list [list $input $output] [lindex [inst_centre $slice] 0]]]]
  }
}

# Order each chain: the west strip from south to north, then west to east along the spine
set twin_registers [scan_twin_registers $flops]
puts "scan: [llength $twin_registers] flops share their data source with another"
set chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set keyed {}
  foreach item [lindex $members $chain] {
    lassign $item inst x y
    set key [expr {$x < $west_strip_end ? [list 0 $y] : [list 1 $x]}]
    lappend keyed [list $key [list [$inst findITerm SI] [$inst findITerm QN]] $inst]
  }
  foreach segment [lindex $segments $chain] {
    lassign $segment link x
    lappend keyed [list [list 1 $x] $link {}]
  }
  set links {}
  if {$chain == $SCAN_FABRIC_CHAIN && [llength $fabric_flops] > 0} {
    foreach item [lsort -integer -index 2 [lmap inst $fabric_flops {list $inst {*}[inst_centre $inst]}]] {
      set inst [lindex $item 0]
      lappend links [list [$inst findITerm SI] [$inst findITerm QN]]
      if {[dict exists $pairs [$inst getName]]} {
        set second [dict get $pairs [$inst getName]]
        lappend links [list [$second findITerm SI] [$second findITerm QN]]
        set inst $second
      }
    }
    lappend links [scan_lockup_latch $block $SCAN_LOCKUP_LATCH [[$inst findITerm CLK] getNet] \
                     scan_lockup_latch_$chain [inst_centre $inst]]
  }
  foreach item [lsort -command {apply {{a b} {
      foreach i {0 1} {
        set difference [expr {[lindex $a 0 $i] - [lindex $b 0 $i]}]
        if {$difference != 0} {
          return [expr {$difference < 0 ? -1 : 1}]
        }
      }
      return 0
    }}} $keyed] {
    lappend links [lindex $item 1]
    set inst [lindex $item 2]
    if {$inst ne "" && [dict exists $pairs [$inst getName]]} {
      set second [dict get $pairs [$inst getName]]
      lappend links [list [$second findITerm SI] [$second findITerm QN]]
    }
  }
  lappend chains [scan_separate_block_inputs $links [dict keys $pairs] $twin_registers]
}
scan_connect_chains $block $chains $SCAN_IN_PORT $SCAN_OUT_PORT $SCAN_OUT_BUFFER

# Buffer the scan enable
scan_buffer_tree $block $scan_enable_net $SCAN_BUFFER $SCAN_ENABLE_FANOUT scan_enable_buffer
global_connect

# Save the scan netlist and layout
report_stage $block scan
write_db $RESULTS_DIR/2_scan.odb
write_def $RESULTS_DIR/2_scan.def
write_verilog $RESULTS_DIR/2_scan.v
