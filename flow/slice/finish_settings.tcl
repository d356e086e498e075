# Slice settings after placement

# Router options
# Options that only the router in use takes, such as a skew bound for its tree builder, come
# from the stage's hook in the build, which sets these lists; the stages pass them on.
foreach name {CLOCK_TREE_OPTIONS HOLD_REPAIR_OPTIONS} {
  if {![info exists $name]} {
    set $name {}
  }
}

# Modes and corners
set SHIFT_SDC_FILE [expr {[info exists ::env(SHIFT_SDC_FILE)] ? $::env(SHIFT_SDC_FILE) \
                            : [string map {_func.sdc _shift.sdc} $SDC_FILE]}]
set TIMING_MODES [list func $SDC_FILE shift $SHIFT_SDC_FILE]

# Clock tree
# Clock wires are estimated as M5, where the trunks run, not at the platform's mean of 51 ohm/um.
set CLOCK_BUFFERS {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set CLOCK_ROOT_BUFFER BUFx12_ASAP7_75t_L
set CLOCK_WIRE_LAYER M5
set CLOCK_TRUNK_LAYERS M4-M5

# Memory clocks
# Each memory hangs on the register tree by a buffer of its own, so that its clock arrives at FF
# this lead ahead of the flops that drive its inputs, and its 50 ps of hold is met without delay
# cells. Tree nets that arrive up to the search window ahead of that are tried.
set MEMORY_CLOCK_LEAD 40
set MEMORY_CLOCK_BUFFER BUFx4_ASAP7_75t_L
set MEMORY_CLOCK_SEARCH 80

# Timing repair
# The margins on slew and load keep the routed wires, which the estimates read a little short,
# within the limits.
set PORT_BUFFER BUFx4_ASAP7_75t_R
set SLEW_MARGIN 10
set CAP_MARGIN 10
set SETUP_MARGIN 15
set HOLD_MARGIN 5
set HOLD_BUFFERS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Clock gates that repair may not size to
# The DC gates need about 39 ps more setup at the enable at SS (ICGx8DC 88.7 ps, ICGx3 50.0 ps),
# and the enable of the configuration gate from in_valid is the slice's worst path.
set CLOCK_GATE_DONT_USE {ICGx*DC_ASAP7_75t_*}
set_dont_use $CLOCK_GATE_DONT_USE

# Routing
# Detailed routing took up to 5 ps of hold from the ends that global routing left at its margin,
# so global routing repairs hold with a wider one.
set GLOBAL_ROUTE_ADJUSTMENT 0.0
set ROUTED_SETUP_MARGIN 5
set ROUTED_HOLD_MARGIN 8

# Finish
set FILL_CELLS {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ECO
set ECO_SETUP_MARGIN 10
set ECO_HOLD_MARGIN 8
