# Fill and final stage: end checks
# Allowed beyond those of the clock tree stage: DRT-9890, the router's note that the kit gives
# no density rule; ANT-9700, the kit's LEF has no antenna rules, which sign-off checks instead.
check_run -allow {STA-1140:fakeram STA-1122:XOR2 STA-1122:XNOR2 STA-1556 DRT-9890 ANT-9700} \
  {placement power_grid clocked timed setup hold limits routed route_violations antennas}
