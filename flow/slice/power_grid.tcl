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

# Cut the supply pins into pieces along the straps
# A drop analysis at the top takes a block's current at the middle of each of its supply pin
# shapes. With a whole strap as one shape, the slice's current would all enter at its middle row,
# whereas the rows draw it along the whole strap, so each strap's pin is given in pieces.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    foreach shape $shapes {
      lassign $shape layer x_min y_min x_max y_max
      set pieces [expr {max(1, round(($y_max - $y_min) / ($SUPPLY_PIN_PIECE * [$block getDefUnits])))}]
      set bpin [odb::dbBPin_create $bterm]
      for {set piece 0} {$piece < $pieces} {incr piece} {
        set bottom [expr {$y_min + ($y_max - $y_min) * $piece / $pieces}]
        set top [expr {$y_min + ($y_max - $y_min) * ($piece + 1) / $pieces}]
        odb::dbBox_create $bpin $layer $x_min $bottom $x_max $top
      }
      $bpin setPlacementStatus FIRM
    }
    puts "power grid: $net_name pins in [llength $shapes] straps of pieces about $SUPPLY_PIN_PIECE um long"
  }
}
