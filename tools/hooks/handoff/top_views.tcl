# Top timing view stage: end checks
# One corner is read, so the memory and scene messages of the layout stages do not arise. The
# model leaves out the bounds that end on a clock (LPN-0006): those are the crossings between
# core_clk and hclk, which bound register-to-register paths inside the top, and no port arc runs
# between the two clocks.
check_run -allow {LPN-0006} {clocked timed}
