# Slice power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails on M1 and M2 and straps on M5, whose straps are the pins for the top
define_pdn_grid -name core -voltage_domains CORE -pins $STRAP_LAYER
add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer $STRAP_LAYER -width $STRAP_WIDTH -spacing $STRAP_SPACING \
  -pitch $STRAP_PITCH -offset $STRAP_OFFSET
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $STRAP_LAYER]

# Join the memories' M4 supply pins to the straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells [list $COVARIANCE_MEMORY $FLOOR_MEMORY] -halo [list $MACRO_HALO_X $MACRO_HALO_Y]
add_pdn_connect -grid memories -layers [list M4 $STRAP_LAYER]

pdngen
