# Top scan insertion

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl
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

# Place the spare clusters along the strips and the spine
# Points run up the middle of the west and east strips and along the spine's centre line at
# SPARE_PITCH, one stands in the clock root's opening in the north margin, and each region
# without a point gets one at its centre, in place of the points within half a pitch of it.
# Flops in the fabric region take hclk, the others core_clk.
set SPARE_LEVEL top
set core [$block getCoreArea]
set south_boxes {}
set north_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $SLICE_MASTER} {
    regexp {([0-9]+)$} [$inst getName] -> index
    if {$index < $SLICE_COLUMNS} {
      lappend south_boxes [$inst getBBox]
    } else {
      lappend north_boxes [$inst getBBox]
    }
  }
}
set west_end [tcl::mathfunc::min {*}[lmap box [concat $south_boxes $north_boxes] {$box xMin}]]
set east_start [tcl::mathfunc::max {*}[lmap box [concat $south_boxes $north_boxes] {$box xMax}]]
set spine_south [tcl::mathfunc::max {*}[lmap box $south_boxes {$box yMax}]]
set spine_north [tcl::mathfunc::min {*}[lmap box $north_boxes {$box yMin}]]
set north_start [tcl::mathfunc::max {*}[lmap box $north_boxes {$box yMax}]]
set pitch [expr {round($SPARE_PITCH * $dbu)}]
set west_x [expr {([$core xMin] + $west_end) / 2}]
set east_x [expr {($east_start + [$core xMax]) / 2}]
set spine_y [expr {($spine_south + $spine_north) / 2}]
set grid {}
set strip_points [expr {max(1, int(round(double([$core dy]) / $pitch)))}]
for {set index 0} {$index < $strip_points} {incr index} {
  set y [expr {[$core yMin] + round(($index + 0.5) * [$core dy] / $strip_points)}]
  lappend grid [list $west_x $y] [list $east_x $y]
}
set spine_points [expr {max(1, int(round(double($east_start - $west_end) / $pitch)))}]
for {set index 0} {$index < $spine_points} {incr index} {
  lappend grid [list [expr {$west_end + round(($index + 0.5) * ($east_start - $west_end) / $spine_points)}] $spine_y]
}
lappend grid [list [$core xCenter] [expr {($north_start + [$core yMax]) / 2}]]
foreach region [$block getRegions] {
  set held 0
  foreach point $grid {
    if {[spare_region_at $block {*}$point] eq $region} {
      set held 1
    }
  }
  if {$held} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set centre [list [$box xCenter] [$box yCenter]]
  set grid [lmap point $grid {
    expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]) < $pitch / 2.0
          ? [continue] : $point}
  }]
  lappend grid $centre
}
set core_clock_net [net_of_port $block $SCAN_CORE_CLOCK]
set fabric_clock_net [net_of_port $block $SCAN_FABRIC_CLOCK]
set points {}
foreach point [lsort -integer -index 0 [lsort -integer -index 1 $grid]] {
  set region [spare_region_at $block {*}$point]
  set clock_net [expr {$region ne "" && [$region getName] eq $SPARE_FABRIC_REGION ? $fabric_clock_net : $core_clock_net}]
  lappend points [list {*}$point R $clock_net 0.0]
}
spare_create_clusters $block $points $scan_enable_net $RESULTS_DIR/spare_clusters.txt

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
# The quotas count every flop, both stages of each synchronizer among them, and the fabric
# chain's quota leaves out all of its hclk flops. A first stage takes its second stage's place
# in the quota of its chain.
set total [llength $flops]
set fabric_count 0
foreach inst $fabric_flops {
  incr fabric_count [expr {[dict exists $pairs [$inst getName]] ? 2 : 1}]
}
set quotas {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set quota [expr {($chain + 1) * $total / $SCAN_CHAINS - $chain * $total / $SCAN_CHAINS}]
  if {$chain == $SCAN_FABRIC_CHAIN} {
    set quota [expr {max(0, $quota - $fabric_count)}]
  }
  lappend quotas $quota
}
puts "scan: quotas of [join $quotas { }] flops beside the slices' chains, $fabric_count hclk flops on chain $SCAN_FABRIC_CHAIN"
set members [lrepeat $SCAN_CHAINS {}]
set chain 0
set items [lmap inst $core_flops {list $inst {*}[inst_centre $inst]}]
foreach item [lsort -integer -index 1 $items] {
  for {set tries 0} {[lindex $quotas $chain] <= 0 && $tries < $SCAN_CHAINS} {incr tries} {
    set chain [expr {($chain + 1) % $SCAN_CHAINS}]
  }
  set weight [expr {[dict exists $pairs [[lindex $item 0] getName]] ? 2 : 1}]
  lset quotas $chain [expr {[lindex $quotas $chain] - $weight}]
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
spare_record $block scan
write_db $RESULTS_DIR/2_scan.odb
write_def $RESULTS_DIR/2_scan.def
write_verilog $RESULTS_DIR/2_scan.v
