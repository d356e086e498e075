# Activity counter ECO, cells and global route: router options and end checks
# STA-3192 as in the release ECO: the changed nets are timed by estimates until routed.
set HOLD_REPAIR_OPTIONS {-hold_missed_only}
check_run -allow {STA-1140:fakeram STA-1122:XOR2 STA-1122:XNOR2 STA-1556 STA-3192} \
  {placement power_grid clocked timed}
