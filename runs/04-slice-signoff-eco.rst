===============================================
Runs 7 to 9: whole sign-off, hold ECO, sign-off
===============================================

Run 7 was the whole sign-off of the routed slice of run 6. Every check of the
layout, timing, DRC and LVS passed on the layout itself: the router's checker
found no marker, the kit's KLayout deck no marker beyond the 14,679 in the
nine rules that stock blocks break too, and the trace of metal and vias found
no open or short. The gate-level simulations, the equivalence with the RTL,
crossings, power and static IR drop passed as well. The run still failed,
because the list of open items named the slice's layout checks, which no
longer fail, and because the mutants (80% caught, 85% needed) are short of
their bar.

.. code-block:: text

   figures: ... cell_area_um2=4697.9 power_mw=16.236 period_ns=1.143 setup_slack_ns=0.0543 hold_slack_ns=0.003243 ...
   clock_latency_ns 0.2604  clock_skew_ns 0.0108  port_skew_ns 0.0052  ir_drop_pct 0.16  drc_violations 0

Hold is the thinnest figure: 3.2 ps at FF, on the input registers and the
first registers of the scan chains. The top's flat timing reads hold inside a
block a few picoseconds worse than the block's own sign-off, because the
slice's clock pin then has the top's slew and the top's clock path. The ECO
stage therefore raises the hold margin on the routed database from 5 to 8 ps:
it removes the fill, repairs only the ends under the margin, legalizes the new
cells, routes the touched nets again and fills the rows. The router's own
extraction served, since it read hold within 0.5 ps of the sign-off
extraction. The repair found 180 ends under the margin.

.. code-block:: text

   eco before: FF        setup WNS    281.6 ps TNS        0.0 ps, hold WNS     2.7 ps TNS       0.0 ps
   eco: 186 placed cells added
   eco: SS        setup WNS     42.0 ps TNS        0.0 ps, hold WNS    19.6 ps TNS       0.0 ps
   eco: FF        setup WNS    281.6 ps TNS        0.0 ps, hold WNS     8.1 ps TNS       0.0 ps

Timed on the sign-off's own parasitics instead, the same stage found 246
ends under the margin and added 253 cells. The rerouting left no violation
after three iterations.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7 (before the ECO)
     - run 8 (the ECO, flow extraction)
   * - setup slack, SS (ps)
     - +54.3 (sign-off)
     - +42.0
   * - hold slack, FF (ps)
     - +3.2 (sign-off)
     - +8.1
   * - placed cells, routed
     - 31,670
     - 31,856
   * - router violations
     - 0
     - 0
