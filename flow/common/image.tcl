# Layout picture from a DEF

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set kit_lef_only 1
source $flow_dir/common/kit.tcl
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros, straps and pins, without signal wires and the hidden layers
set hidden_layers [expr {[info exists ::env(IMAGE_HIDDEN_LAYERS)] ? $::env(IMAGE_HIDDEN_LAYERS) : {M1 M2}}]
set options {}
foreach control [concat [lmap layer $hidden_layers {string cat Layers/ $layer}] {Nets/Signal Nets/Clock}] {
  lappend options -display_option [list $control false]
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
save_image -width $width {*}$options $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
