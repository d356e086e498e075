# Top power grid

# Connect the supply pins of the cells and slices
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw the rails and straps, with the M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set ${layer}_STRAP] strap_width strap_spacing strap_pitch strap_offset
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $M6_M7_CUT_PITCH
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $M8_M9_CUT_PITCH

# Join the slices' M5 straps to the M6 straps that cross them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells [list $SLICE_MASTER] -halo $SLICE_HALO
add_pdn_connect -grid slices -layers {M5 M6}

pdngen
