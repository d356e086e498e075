# Activity counter ECO, detailed route and fill: router options and end checks
check_run -allow {STA-1140:fakeram STA-1122:XOR2 STA-1122:XNOR2 STA-1556 DRT-9890 ANT-9700} \
  {placement power_grid clocked timed routed route_violations antennas}
