# Synthesis of one level

# Read the options
array set option {-blackbox {} -keep {} -lib {} -include {} -kit build/kit/kit.tcl -threads 8}
foreach {name value} $argv {
  switch -- $name {
    -top - -files - -sdc - -out - -kit - -threads { set option($name) $value }
    -blackbox - -keep - -lib - -include { lappend option($name) $value }
    default { error "synth.tcl: unknown option $name" }
  }
}
foreach name {-top -files -sdc -out} {
  if {![info exists option($name)]} {
    error "synth.tcl: $name is missing"
  }
}
set top $option(-top)
set out $option(-out)
file mkdir $out
set_thread_count $option(-threads)

# Read the RVT and LVT libraries at the slow corner, hardened blocks, then the memories
# The first library sets the time unit (ps), so the memories, in ns, come last. DFFHQx4 has no
# scan twin and SLVT is barred; the kit set-up has removed both, and the patterns stay as a guard.
source $option(-kit)
read_liberty -dont_use {DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL *_ASAP7_75t_SRAM} {*}$kit_libs_ss
foreach block_lib $option(-lib) {
  read_liberty $block_lib
}
read_liberty {*}$kit_macro_libs

# Read the technology, cells and memories for the wire estimate
read_lef -tech $kit_tech_lef
read_lef {*}$kit_cell_lefs {*}$kit_macro_lefs
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Keep every register of the RTL under its own name and polarity
# Constant, equal and complementary registers stay, so that the sign-off comparison against
# the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources; hardened blocks stay instances
set sources {}
set list_file [open $option(-files)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list_file
set rtl_options [list -top $top]
foreach module $option(-blackbox) {
  lappend rtl_options -blackbox $module
}
foreach folder $option(-include) {
  lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}$sources

# Keep the modules whose gates the layout places by name
# Their made-up cell names begin with the instance's path in the flat netlist.
if {[llength $option(-keep)] > 0} {
  set_keep_hierarchy {*}$option(-keep)
}

# Read the constraints of the functional mode
read_sdc -read_dir /opt/signoff $option(-sdc)

# Synthesize, keeping the inner stages for the equivalence check
synthesize -stages $out/stages

# Write the netlist and the reports
write_netlist -flat -paths $out/synth.v
write_register_record $out/synth_registers.tsv
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_self_check > $out/synth_self_check.txt
