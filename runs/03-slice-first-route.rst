============================================
Runs 4 to 6: first routed slice and sign-off
============================================

Run 4 took the clock tree of run 3 (hold repaired on misses only) through
global routing, detailed routing and fill. Global routing ended without
overflow, the tightest gcell at 117% of what detailed routing can fill and
0.8% of the die above 100%. Detailed routing ended with no violation after
five iterations. The kit states no antenna rule, so the antenna check finds
nothing by construction. The sign-off timing and layout groups (run 5) agreed
with the flow's own extraction within 10 ps:

.. code-block:: text

   route: SS        setup WNS     56.9 ps TNS        0.0 ps, hold WNS    14.6 ps TNS       0.0 ps
   route: FF        setup WNS    301.1 ps TNS        0.0 ps, hold WNS     4.9 ps TNS       0.0 ps
   figures: ... setup_slack_ns=0.067142 hold_slack_ns=0.004165 ...
   clock_latency_ns 0.261  clock_skew_ns 0.011  port_skew_ns 0.005  ir_drop_pct 0.17

Two sign-off items failed on the layout itself. Every other failing item was a
row of the list of open items that no longer fails.

.. code-block:: text

   fail slew/func/SS: 18 pins over; worst u_sram_floor.write_data_q[15]$_DFF_P_/SE 0.3326 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: in_candidate, in_valid

The scan enable buffers are kept from removal, because no timing holds them
under case analysis, and so repair never sized them. The router's extraction
read those pins just under the limit and the sign-off one 4% over it. The
repair of slew and load now frees the scan enable tree for its own run, keeps
10% of each limit in hand, and keeps the tree again afterwards. The two inputs
that reach a gate ahead of their register now get a buffer at their pin, so
the port's load and slew are the same in the slice and at the top.

Run 6 is the same flow with both fixes. The port buffer sits on the path from
``in_valid`` to a clock gate's enable, which cost setup slack at the tree, and
the setup slack at SS came out 12 ps lower. The sign-off groups then failed on
no item of the layout:

.. list-table::
   :header-rows: 1

   * - figure
     - run 4 (sign-off run 5)
     - run 6 (sign-off)
   * - setup slack, SS (ps)
     - +56.9 (+67.1)
     - +42.0 (+54.3)
   * - hold slack, worst (ps)
     - +4.9 (+4.2)
     - +2.7 (+3.2)
   * - slew over the limit
     - 18 pins
     - none
   * - inputs without a buffer ahead of logic
     - 2
     - 0
   * - placed cells, routed
     - 31,902
     - 31,670
   * - router violations
     - 0
     - 0

The insertion delay at SS, the mean clock arrival at the slice's registers on
extracted wires, is 262 ps (sign-off: 261.1 ps), with 192 ps at TT and 152 ps
at FF, and the registers spread over 11.6 ps at SS. The top balances its own
registers to this delay.

.. image:: img/slice-route.png
   :width: 480

Not checked in these runs: DRC, LVS, the gate-level simulations, equivalence
and the other groups of the whole sign-off, and the timing of the top against
the slice's views.
