# Clock tree stage: router options and end checks
# Allowed messages: STA-1140, each memory view read once a corner; STA-1122, the RVT XOR2 and
# XNOR2 views carry one arc more than their LVT twins at FF; STA-1556, the scene that the first
# mode takes is named by its corner.
set CLOCK_TREE_OPTIONS {-max_skew 25}
set HOLD_REPAIR_OPTIONS {-hold_missed_only}
check_run -allow {STA-1140:fakeram STA-1122:XOR2 STA-1122:XNOR2 STA-1556} \
  {placement power_grid clocked timed setup hold limits}
