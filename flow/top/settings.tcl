# Top layout settings

set DESIGN_NAME irc_top
set RESULTS_DIR [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/irc_top"}]
set SYNTH_NETLIST_FILES [expr {[info exists ::env(SYNTH_NETLIST_FILES)] \
                                 ? $::env(SYNTH_NETLIST_FILES) : "$RESULTS_DIR/synth.v"}]
set SDC_FILE [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/irc_top_func.sdc"}]
set SLICE_DIR [expr {[info exists ::env(SLICE_DIR)] ? $::env(SLICE_DIR) : "build/irc_slice"}]
set SLICE_LEF $SLICE_DIR/irc_slice.lef

# Floorplan
# The outline follows from the slice's size: strips, spine and channels are set here, and the
# slices stand in two rows of four between them.
set SLICE_MASTER irc_slice
set SLICE_PATTERN {u_slice_*}
set SLICE_COLUMNS 4
set WEST_STRIP 28.08
set EAST_STRIP 8.0
set SPINE 18.0
set CHANNEL 10.0
set MAX_CHANNEL 12.0
set EDGE_MARGIN 2.7
set PLACE_SITE asap7sc7p5t
set X_STEP 0.432
set Y_STEP 0.27
set CORE_MARGIN_X 0.216
set CORE_MARGIN_Y 0.27
set SLICE_HALO 1.0

# Regions
# Each holds the cells whose names match, and other cells may join them. The AHB side sits at
# the north end of the west strip, the spine takes each tap and egress register between the
# columns it serves, and the east strip the output register. The core reset synchronizer sits
# in the middle of the spine, under its pin, because its output reaches every register from the
# west strip to the east strip within one cycle. The input register, window table and compare
# have no region: they gather where the west strip meets the spine, whereas a region of the
# whole strip spreads them along its height and lengthens their paths. The gates between the
# fabric reset pin and the three outputs that it forces join the fabric region. The event
# registers of the activity counters stand in their taps' regions, and the event decode beside
# the output register, off the output ports' long wires.
set FABRIC_END_HEIGHT 40.0
set SPINE_CENTRE_WIDTH 40.0
set FORCING_INPUTS {hresetn}
set FORCED_OUTPUTS {ahb_hreadyout ahb_hresp stat_irq}
set FORCED_OUTPUTS_REGION fabric
set REGIONS {
  {fabric fabric_end {u_ahb_slave.* u_bridge_fabric.* u_fabric_reset_sync.* u_irq_sync.*}}
  {core_reset spine_centre {u_core_reset_sync.*}}
  {tap_a spine_a {u_tap_a.* u_tap_a_event.* u_egress.a_*}}
  {tap_b spine_b {u_tap_b.* u_tap_b_event.* u_egress.b_*}}
  {output east_strip {u_egress.out_* u_egress_event.*}}
}

# Taps
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25

# Power grid
# Rails and M5 straps serve the top's own rows. M6 and M7 straps cross the slices and join
# their M5 straps, and the M8 and M9 mesh carries the supply from the feed points, which stand
# 40 um apart on the M9 straps. M8 is twice as dense, so that the thin M7 straps carry current
# no more than 10 um. Each strap is given as width, spacing, pitch and offset in microns.
set RAIL_WIDTH 0.018
set M5_STRAP {0.12 0.072 4.32 0.756}
set M6_STRAP {0.288 0.096 10.8 1.0}
set M7_STRAP {0.288 0.096 10.8 1.0}
set M8_STRAP {1.6 1.6 20.0 10.0}
set M9_STRAP {1.6 1.6 40.0 10.0}
set M6_M7_CUT_PITCH {0.34 0.08}
set M8_M9_CUT_PITCH 0.114

# Pins
# Each group lists its ports in order, the edge, the layer and its stretch of the edge in
# microns. A stretch named spine is centred on the spine, centre is the middle of the edge, and
# a negative end counts back from the far corner.
# The AHB pins stand over the west strip, whose north end holds the slave, and the fabric reset
# beside the three outputs that it forces while it is low, since those paths run from pin to pin
# within the AHB budgets. The scan pins stand under the west and east strips, whose rows hold
# buffers next to them; over a slice, each scan net crossed 114 um before it reached a row.
set SPINE_PIN_SPAN 60.0
# Pin width and length on each pin layer. M4 takes only the widths of its width table, of
# which 0.024 um is the narrowest, and M7 pins are as wide as its wires.
set IO_PIN_SIZE {M4 {0.024 0.128} M7 {0.032 0.128}}
set IO_PIN_GROUPS {
  {{bin_in_valid bin_in_tag* bin_in_data*} left M4 spine}
  {{bin_out_valid bin_out_status* bin_out_tag* bin_out_data*} right M4 spine}
  {{hclk ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr* ahb_hwdata*
    hresetn ahb_hreadyout ahb_hresp stat_irq ahb_hrdata*} top M7 {0.3 15.0}}
  {{core_rst_n core_clk} top M7 centre}
  {{scan_en scan_in*} bottom M7 {3.0 25.0}}
  {{scan_out*} bottom M7 {-7.6 -3.0}}
}

# Routing layers
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# Scan
# Every top chain threads one slice chain in each column, west to east, so that the chains
# carry the slices' flops in equal shares. The top's own flops are shared out to even the
# counts, and the fabric-clock flops lead one chain, behind a lockup latch.
set SCAN_CHAINS 16
set SLICE_SCAN_CHAINS 8
set SCAN_ENABLE_PORT scan_en
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_CORE_CLOCK core_clk
set SCAN_FABRIC_CLOCK hclk
set SCAN_FABRIC_CHAIN 8
set SCAN_LOCKUP_LATCH DLLx1_ASAP7_75t_R
set SCAN_SYNCHRONIZER_PATTERN {*sync*}
set SCAN_BUFFER BUFx4_ASAP7_75t_R
set SCAN_OUT_BUFFER BUFx2_ASAP7_75t_R
set SCAN_INVERTER INVx1_ASAP7_75t_R
set SCAN_ENABLE_FANOUT 32
# The trunk's hops stay under the longest wire that a strong buffer drives within the slew limit
# at SS. With the spare flops' scan enable branches on it, a hop of 196 um read 323.6 ps at the
# next buffer in sign-off (top run 36), so the hops are at most 120 um.
set SCAN_ENABLE_TRUNK_BUFFER BUFx12f_ASAP7_75t_R
set SCAN_ENABLE_REPEATER_SPACING 120.0
set SCAN_PLACE_DENSITY 0.55

# Placement
set PLACE_DENSITY 0.55
set PLACE_SETUP_MARGIN 20
set CLOCK_ROOT_OPENING 20.0

# Spare cells
# Clusters stand along the middle of the strips and the spine's centre line, in the clock
# root's opening and in every region, so that every cell has one within 30 um. Flops in the
# fabric region take hclk.
set SPARE_PITCH 42.0
set SPARE_FABRIC_REGION fabric
