# Top ECO stage on the routed layout: router options and end checks
# The top's timing is still open, so its stages end on the structural checks alone and the
# sign-off run judges setup, hold and the limits. The allowed messages are those of the
# slice's stages (tools/hooks/route.tcl), and STA-3192: a clock leaf buffer that the ECO splits
# joins a tree net whose extracted wires lack it, and that net is timed by estimates until the
# ECO extracts its routed layout again.
set HOLD_REPAIR_OPTIONS {-hold_missed_only}
set ECO_SIZING_OPTIONS {-sequence size}
check_run -allow {STA-1140:fakeram STA-1122:XOR2 STA-1122:XNOR2 STA-1556 DRT-9890 ANT-9700 STA-3192} \
  {placement power_grid clocked timed routed route_violations antennas}
