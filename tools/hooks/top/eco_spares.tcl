# Metal-only ECO of the top: end checks
# The ECO's script stops on a violation left on a changed net, so the router's own count,
# which takes in the held wires' clashes with the clock spacing blockages of the route, is
# not one of the checks. The allowed messages are those of the top's ECO stage.
check_run -allow {STA-1140:fakeram STA-1122:XOR2 STA-1122:XNOR2 STA-1556 DRT-9890 ANT-9700 DRT-9910} \
  {placement power_grid clocked timed routed antennas}
