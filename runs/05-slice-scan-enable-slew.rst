==================================================
Runs 10 to 13: scan enable slew and the final flow
==================================================

Run 10 was the flow from the clock tree on, after the router's own options
(the skew bound of its tree builder and the hold repair that leaves met ends
alone) had moved into the stage hooks of the build. Without the extraction
rules, which the global-route stage had read before, its repairs took other
turns, and the layout came out 65 cells larger with 6 ps more setup slack.
Its sign-off (run 11) failed on one pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_sram_floor.write_data_q[15]$_DFF_P_/SE 0.3201 ns (at most 0.32)

The router read 203 ps at that pin, on the sign-off's own parasitics, and so
its repair with a 10% margin had seen nothing to mend. With the case analysis
on ``scan_en`` lifted it read 320.0 ps, as the sign-off timer does: under case
analysis the router takes the slews of the scan enable tree as settled, and
34 scan enable pins lay above 280 ps that it never saw. The repair of slew and
load now lifts that case analysis in every mode for its own run and reads the
constraints again after it. It then added five buffers to the scan enable
tree at global routing.

The new tree also showed that detailed routing takes up to 5 ps of hold from
ends that global routing leaves at its margin. At a 5 ps margin the routed
stage missed hold by 0.02 ps at FF, so the global-route stage now repairs hold
to 8 ps, and the ECO stage to 8 ps again on the extracted wires (run 12).

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (sign-off run 11)
     - run 12 (sign-off run 13)
   * - scan enable buffers
     - 265
     - 270
   * - hold delay cells
     - 625
     - 760
   * - hold cells added by the ECO
     - 175
     - 36
   * - placed cells after the ECO
     - 31,910
     - 32,049
   * - standard-cell area (um2)
     - 4,728
     - 4,734
   * - setup slack, SS (ps)
     - +47.6 (+59.7)
     - +51.5 (+62.6)
   * - hold slack, FF (ps)
     - +8.1 (+6.7)
     - +8.1 (+6.9)
   * - SE pins over 320 ps at SS, sign-off
     - 1
     - 0 (run 13)

The insertion delay at SS on extracted wires stays at 262 ps (152.7 ps at
FF), with the registers spread over 11.2 ps.

Run 13, the whole sign-off of run 12, failed on no item of the design. Every
failing item was a row of the list of open items whose check now passes:

.. code-block:: text

   figures: ... cell_area_um2=4733.7 power_mw=16.247 period_ns=1.143 setup_slack_ns=0.062632 hold_slack_ns=0.006912 ...
   clock_latency_ns 0.2612  clock_skew_ns 0.0102  port_skew_ns 0.0047  clock_slew_ps 26.7  ir_drop_pct 0.16
   drc_violations 0 (14,710 markers in the nine rules that stock blocks break)  router_violations 0  mutants_percent 90

The memories' inputs meet hold at FF by 27 to 44 ps with no delay cell on
them, and by 104 to 139 ps at SS; their read data has over 740 ps of setup
slack at SS. These figures rest on the memories' typical-only view and are
estimates. The figures of this run are recorded in ``runs/signoff.csv``.

Not checked here: the top's flat timing through the slice, and the project's
own scan shift check on the routed netlist.
