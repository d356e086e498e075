# Top clock tree stage: router options and end checks
# The top's timing is still open, so its stages end on the structural checks alone and the
# sign-off run judges setup, hold and the limits. The allowed messages are those of the
# slice's stages (tools/hooks/cts.tcl).
# The tree builder takes its reserve for routing out of -max_skew. Release 1.5's tree, with
# skew on purpose, kept back 58 ps and so took up the limit of 25 ps (CTS-0911), and came out at
# 77.2 ps (CTS-0912). No skew on purpose and the limit of 69 ps that CTS-0911 named leave room
# for balancing, and sink clusters of at most 40 um keep each leaf's registers close to it.
set CLOCK_TREE_OPTIONS {-max_skew 69 -useful_skew 0 -sink_clustering_max_diameter 40}
set HOLD_REPAIR_OPTIONS {-hold_missed_only}
check_run -allow {STA-1140:fakeram STA-1122:XOR2 STA-1122:XNOR2 STA-1556} \
  {placement power_grid clocked timed}
