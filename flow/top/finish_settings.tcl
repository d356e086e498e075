# Top settings after placement

# Router options
# Options that only the router in use takes, such as a skew bound for its tree builder, come
# from the stage's hook in the build, which sets these lists; the stages pass them on.
# ECO_SIZING_OPTIONS keeps the ECO's last setup repair to sizing cells.
foreach name {CLOCK_TREE_OPTIONS HOLD_REPAIR_OPTIONS ECO_SIZING_OPTIONS} {
  if {![info exists $name]} {
    set $name {}
  }
}

# Modes and corners
set SHIFT_SDC_FILE [expr {[info exists ::env(SHIFT_SDC_FILE)] ? $::env(SHIFT_SDC_FILE) \
                            : [string map {_func.sdc _shift.sdc} $SDC_FILE]}]
set TIMING_MODES [list func $SDC_FILE shift $SHIFT_SDC_FILE]

# Clock tree
# LVT buffers only, so that the tree keeps to the RVT and LVT set. Trunks cross the slices on
# M6 and M7, above the slices' own layers.
set CLOCK_BUFFERS {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set CLOCK_ROOT_BUFFER BUFx12_ASAP7_75t_L
set CLOCK_WIRE_LAYER M6
set CLOCK_LAYERS M4-M7
set CLOCK_DELAY_BUFFER BUFx2_ASAP7_75t_L
# The slices' clock trunk: the buffer between the inner columns, the buffer at each inner
# column, and the leaves of the outer and inner columns. The outer leaves stand at the end of a
# wire of about 120 um and take the strongest cell; the inner leaves stand beside their driver.
set SLICE_CLOCK_TRUNK {trunk BUFx16f_ASAP7_75t_L inner BUFx16f_ASAP7_75t_L
  outer_leaf BUFx16f_ASAP7_75t_L inner_leaf BUFx4_ASAP7_75t_L}
# The sign-off's clock slew target is 60 ps at TT, which the router's extraction read as about
# 64 ps at SS on the same pins, so the ECO mends leaf buffers from 50 ps at SS.
set CLOCK_SLEW_TARGET 50
set CLOCK_SPLIT_SLEW 54
set CLOCK_MEND_BUFFER BUFx16f_ASAP7_75t_L
# A clock branch whose registers arrive this much after the mean of all, in ps, and that drives
# a wire this long, in um, takes the strongest clock buffer in the ECO.
set CLOCK_LATE_BRANCH 15
set CLOCK_LONG_WIRE 60.0

# Slice insertion delay
# The slice's clock pin reaches its registers this late at each corner, in ps. The figure is
# taken from the slice's timing view (max_clock_tree_path at a sharp edge) where the view has
# one; these values, from the slice's own clock tree, stand in for a view without it. The top's
# registers are balanced to the slice pins' arrival plus this delay.
set SLICE_INSERTION_DELAY {SS 262.5 FF 152.7 TT 195.0}
set SLICE_BALANCE_TOLERANCE 15

# Timing repair
# Port buffers are LVT and strong, since the fabric reset reaches three outputs from pin to
# pin through two of them, which leaves those paths little of their 225 ps.
set PORT_BUFFER BUFx6f_ASAP7_75t_L
set SLEW_MARGIN 30
set CAP_MARGIN 20
set SETUP_MARGIN 15
set HOLD_MARGIN 5
set HOLD_BUFFERS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set GLOBAL_ROUTE_ADJUSTMENT 0.0
set GLOBAL_ROUTE_ITERATIONS 100
set ROUTED_SETUP_MARGIN 5
# No repair round on the routes. Repairing every net there buffered or resized most nets of the
# top (92,637 buffers from the limit repair alone), since most of its wires run over the slices
# where no buffer can stand, and the incremental route overflowed and spread the clock arrivals
# by 286 ps. Repairing only the 766 nets over their limits still added 3,035 buffers to the
# crowded strips and channels, and detailed routing then ended with 41,927 violations. Setup and
# hold are repaired by ECO on the routed layout, and the limits are left open.
set GLOBAL_ROUTE_REPAIR_ROUNDS 0
set ROUTED_SLEW_MARGIN 10
set ROUTED_CAP_MARGIN 10

# Finish
set FILL_CELLS {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ECO
set ECO_SETUP_MARGIN 10
# The sign-off read hold on the routed top up to 11 ps worse than the router's extraction did,
# on slice outputs into the tap registers and on the fabric-to-core paths in mode shift (top
# run 36: +15.0 ps against +4.0 ps), so the ECO keeps a wider margin than the slice's.
set ECO_HOLD_MARGIN 20
# Hold slack that a hold buffer's path keeps, over ECO_HOLD_MARGIN, before the buffer is taken
# back from a path that misses setup, over the largest hold buffer's delay at FF (HB4xp67, 62 ps
# on u_egress.a_data[62] in top run 52)
set HOLD_TAKE_BACK_RESERVE 80
# Inputs whose paths from pin to pin, through gates alone, are padded for hold only up to
# PORT_PATH_HOLD_MARGIN in the ECO, release 1.1's flat hold slack at FF (+8.1 ps) and a little
# more
set HOLD_KEPT_PORT_NETS {hresetn}
set PORT_PATH_HOLD_MARGIN 10
set ECO_SPLIT_BUFFER BUFx12f_ASAP7_75t_R
# The sign-off's extraction read two edges of top run 23 up to 9.2 ps over the 320 ps limit,
# which the router's extraction read under it, so the ECO mends every edge over 300 ps.
set ECO_SLEW_LIMIT 300
set ECO_LIMIT_ROUNDS 3
