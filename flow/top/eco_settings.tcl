# Settings of the activity counter ECO

set ECO_START_DB [expr {[info exists ::env(ECO_START_DB)] ? $::env(ECO_START_DB) : "build/irc_top/7_eco.odb"}]
set ECO_NETLIST [expr {[info exists ::env(ECO_NETLIST)] ? $::env(ECO_NETLIST) : "$RESULTS_DIR/eco_netlist.tcl"}]

# Places of the new registers
# The counters stand in the free rows nearest the read stage whose next state they join: the
# nearest window of ECO_FREE_WINDOW by ECO_FREE_WINDOW bins whose cells fill under ECO_FREE_FILL
# of it. The read stage's own rows are too full, and legalizing there spread the counters'
# gates over 50 um. The two event stages
# stand in the tap regions, each at the point of its region that splits the run from the egress
# output register to the read stage into the most even segments.
set ECO_COUNTER_PATTERN {u_cfg_regs.u_*_counter.*}
set ECO_COUNTER_NEIGHBOURS {u_cfg_regs.read_stage*}
# Each counter bit drives its increment, the read select and the next scan link, so the
# counters take the stronger scan flop (one x1 flop needed two buffers a bit, ECO run 1).
set ECO_COUNTER_MASTER SDFHx2_ASAP7_75t_R
set ECO_FREE_BIN 6.0
set ECO_FREE_WINDOW 4
set ECO_FREE_FILL 0.45
set ECO_EVENT_SOURCE {u_egress.out_valid*}
set ECO_EVENT_STAGES {
  {u_tap_b_event.* tap_b}
  {u_tap_a_event.* tap_a}
}

# Scan
# Release 1.1's chains, by scan input, from its scan shift check. The new flops go only between
# two core-clock flops of the top, and no chain may grow past ECO_CHAIN_LIMIT.
set ECO_CHAIN_LENGTHS {3494 3494 3494 3494 3494 3494 3494 3495 3498 3494 3494 3495 3494 3494 3495 3495}
set ECO_CHAIN_LIMIT 3499
# A scan enable branch takes at most this many new flops
set ECO_SCAN_ENABLE_LOADS 8

# Clock
# A new flop hangs on an ungated core-clock leaf within ECO_LEAF_REACH um that has room for it,
# else on a new leaf buffer beside it that shares the parent net of the nearest such leaf.
set ECO_LEAF_REACH 20.0
set ECO_LEAF_LOADS 40
set ECO_NEW_LEAF_LOADS 24

# Repair
# Hold is repaired up to the margin on the new paths, not only where it misses: the sign-off
# read a new scan link 10.5 ps worse than the router's extraction (ECO run 3).
set ECO_HOLD_MARGIN 15
set ECO_SETUP_MARGIN 10
