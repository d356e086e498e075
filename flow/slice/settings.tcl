# Slice layout settings

set DESIGN_NAME irc_slice
set RESULTS_DIR [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/irc_slice"}]
set SYNTH_NETLIST_FILES [expr {[info exists ::env(SYNTH_NETLIST_FILES)] \
                                 ? $::env(SYNTH_NETLIST_FILES) : "$RESULTS_DIR/synth.v"}]
set SDC_FILE [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/irc_slice_func.sdc"}]

# Floorplan
# The outline is sized for this utilization of the area left free by the memories and their
# halos, counting the netlist's flops as their scan twins and the taps. Once the outline is
# frozen, DIE_AREA holds it and the utilization is only reported.
set CORE_UTILIZATION 54.0
set CORE_ASPECT_RATIO [expr {110.0 / 104.0}]
# A row is left free along the north and south edges, and four sites along the west and east
# edges, so that no rail touches the die edge, where it would become a pin.
set CORE_MARGIN_X 0.216
set CORE_MARGIN_Y 0.27
set DIE_AREA {0 0 107.568 114.480}
set PLACE_SITE asap7sc7p5t
set WIDTH_STEP 0.432
set HEIGHT_STEP 2.16

# Memories
set COVARIANCE_MEMORY fakeram_256x128
set FLOOR_MEMORY fakeram7_256x32
set WEST_MEMORY_PATTERN {*low*}
set FLOOR_MEMORY_CENTRE 0.5
set MACRO_HALO_X 3.0
set MACRO_HALO_Y 2.0
set PIN_SIDE_BAND 1.5

# Taps
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25

# Power grid
set RAIL_WIDTH 0.018
set STRAP_LAYER M5
set STRAP_WIDTH 0.12
set STRAP_SPACING 0.072
set STRAP_PITCH 4.32
set STRAP_OFFSET 0.756
set SUPPLY_PIN_PIECE 11.0

# Pins
# Ports go on the north edge in the order of the data flow, west to east.
set IO_PIN_LAYER M5
set IO_PIN_EDGE top
set IO_PIN_SIZE {0.024 0.084}
set IO_PIN_MARGIN 2.0
set IO_PIN_ORDER {
  scan_en scan_in* core_rst_n
  in_valid in_candidate in_slot* in_clear_valid in_clear_all in_clear_window* in_tag* in_data*
  cfg_flag_ratio* cfg_erase_ratio* cfg_sigma2* cfg_pivot_min* cfg_forget_shift* cfg_floor_shift* cfg_warmup*
  core_clk
  out_valid out_status* out_tag* out_data*
  scan_out*
}

# Routing layers
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M5

# Scan
set SCAN_CHAINS 8
set SCAN_BAND_ROWS 3
set SCAN_ENABLE_PORT scan_en
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_SYNCHRONIZER_PATTERN {*sync*}
set SCAN_BUFFER BUFx4_ASAP7_75t_R
set SCAN_OUT_BUFFER BUFx4_ASAP7_75t_R
set SCAN_INVERTER INVx1_ASAP7_75t_R
set SCAN_ENABLE_FANOUT 32

# Placement
set SCAN_PLACE_DENSITY 0.60
set PLACE_DENSITY 0.62
set MAX_PLACED_UTILIZATION 62.0

# Spare cells
# Clusters of the spare plan stand on a grid over the standard-cell area, so that every cell
# has one within 30 um. Those among the engine's registers take LVT.
set SPARE_PITCH 25.0
set SPARE_ORIGIN {3.0 12.5}
set SPARE_CLOCK_PORT core_clk
set SPARE_LVT_PATTERN {u_engine.*}
set SPARE_LVT_SHARE 0.5
