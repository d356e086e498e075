# Top clock tree stage: router options and end checks
# The top's timing is still open, so its stages end on the structural checks alone and the
# sign-off run judges setup, hold and the limits. The allowed messages are those of the
# slice's stages (tools/hooks/cts.tcl).
set CLOCK_TREE_OPTIONS {-max_skew 25}
set HOLD_REPAIR_OPTIONS {-hold_missed_only}
check_run -allow {STA-1140:fakeram STA-1122:XOR2 STA-1122:XNOR2 STA-1556} \
  {placement power_grid clocked timed}
