# Final netlists of one level

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl

set design $::env(HANDOFF_DESIGN)
set results_dir $::env(RESULTS_DIR)
set source_stage [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "7_eco"}]
set handoff_dir $::env(HANDOFF_DIR)

set blocks [expr {[info exists ::env(HANDOFF_BLOCKS)] ? $::env(HANDOFF_BLOCKS) : {}}]
foreach block $blocks {
  read_lef $block.lef
}
read_db $results_dir/$source_stage.odb

# Find the physical-only cells by their LEF class: fill and decap, taps and end caps
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical_masters [$master getName]
    }
  }
}
set physical_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical_masters} {
    incr physical_count
  }
}
puts "handoff: $physical_count physical-only instances of $design"

# Write the netlist with every cell and the supplies, and the one without physical-only cells
write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v
write_verilog -remove_cells $physical_masters $handoff_dir/$design.v
puts "handoff: wrote the netlists of $design from $source_stage"
