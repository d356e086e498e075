============================================
Top runs 1 to 13: from placement to routed
============================================

The top (``irc_top``) was taken from its placement to a routed, filled and
ECO'd layout with the slices' routed views. Each run started from the
floorplan, since every stage of the top is rebuilt when any of its scripts
changes. Slack is the router's, on its own extraction once routed.

.. list-table::
   :header-rows: 1
   :widths: 5 45 12 12 26

   * - run
     - change and outcome
     - setup SS (ps)
     - hold FF (ps)
     - stage reached
   * - 1
     - first run: the core reset's synchronizer counted as an untimed end
     - n/a
     - n/a
     - placement
   * - 2
     - reset pin tied to the core clock by a zero input delay
     - -41.1
     - +5.1
     - clock tree
   * - 3
     - AHB pins reordered within the first 60 um of the north edge
     - -222.0
     - +5.2
     - clock tree
   * - 4
     - AHB pins over the west strip, scan_in[8] on hclk, scan outputs repaired
     - -301 (global route), -1,934 after its repair round
     - -18.9
     - global route
   * - 5
     - west strip 28.080 um, repair round without margins
     - -117.8, then -735.2
     - -16.6
     - global route
   * - 6
     - no repair round at global routing
     - +20.4
     - -19.2
     - route, 300 violations
   * - 7
     - M4 pins 0.024 um wide
     - +17.0
     - -20.4
     - finish, GDS (top sign-off run 1)
   * - 8
     - ECO stage for setup and hold
     - +17.0
     - +8.1
     - ECO, GDS
   * - 9
     - port buffers on inputs, ECO also repairing the nets over their limits
     - +2.2 (routed)
     - -20.3 (routed)
     - stopped in the ECO's routing (20,907 violations after 8 iterations)
   * - 10
     - limit repair of those nets at global routing instead
     - -87.9 (global route)
     - -2.1
     - stopped, routing ended with 41,927 violations
   * - 11
     - back to no limit repair, ECO for setup and hold only
     - +2.6
     - +8.3
     - ECO, GDS (top sign-off run 2)
   * - 12
     - output buffers, ECO hold margin 15 ps
     - -48.4
     - +6.7
     - ECO, GDS
   * - 13
     - LVT BUFx6f port buffers
     - -48.4
     - +15.0
     - ECO, GDS (top sign-off run 4)

Runs 2 and 3 stopped at the clock tree on the three outputs that ``hresetn``
forces while it is low (``ahb_hreadyout``, ``ahb_hresp`` and ``stat_irq``).
They run from pin to pin within the AHB budgets, 2,500 - 2 x 1,100 - 75 =
225 ps, less about 60 ps of on-chip variation on the fabric clock's tree of
some 470 ps, which is delayed to the core clock's registers for scan shift.
With ``hresetn`` at one end of the AHB pins and ``stat_irq`` at the other,
60 um apart, they missed by up to 222 ps:

.. code-block:: text

   Startpoint: hresetn (input port clocked by hclk)
   Endpoint: stat_irq (output port clocked by hclk)
     42.15 1681.83 ^ hresetn (in)
     59.06 1740.89 ^ load_slew15456/Y (BUFx6f_ASAP7_75t_L)
   ...
     79.69 2018.78 ^ stat_irq (out)
          -222.00   slack (VIOLATED)

The AHB pins now stand over the west strip, next to the slave, with
``hresetn`` beside the three outputs. The same stage showed that
``scan_in[8]``, whose chain begins on fabric-clock flops, was timed against
the core clock's budget in mode func (it now takes the AHB budget on
``hclk``), that the scan output buffers were kept from the slew repair, and
that the unread AHB inputs were counted as untimed ends once the port delays
named a reference pin (they now name the clock alone).

Run 4 showed the compare path from the window table to the match register at
-301 ps at global routing, with the worst congestion where the west strip's
wires turn east over the slices. The west strip was widened from 14.256 to
28.080 um (the die from 482.1 to 496.4 um, an aspect ratio of 1.97), after
which the same path met setup once routed.

The repair round at global routing buffered most nets of the top, because
most of its wires run over the slices, where no buffer can stand, and the
incremental route of the changed nets overflowed. The repair inserted 92,637
buffers in 57,479 nets, and the incremental routing of 41,233 nets left an
overflow of 206,432:

.. code-block:: text

   global route: core_clk at SS mean arrival 475.0 ps, 434.3 to 720.0 ps, spread 285.7 ps
   global route: SS        setup WNS   -735.2 ps

Limiting the repair to the 766 nets over their limits (run 10) still added
3,035 buffers to the crowded strips and channels, and the detailed route did
not converge, nor did the same repair in the ECO (run 9). The top therefore
has no limit repair after its clock tree, and its slew misses stay open.

Run 6 routed with 300 violations, all on the west and east pins: M4 takes
only the widths of its width table, and the pins were 0.032 um wide. They are
now 0.024 um. From run 11 on, inputs that reach logic and outputs that logic
drives get a port buffer, which the sign-off asks for. Those buffers lie on
the three pin-to-pin paths, which the router's timing then reads 48 ps short
at SS; the sign-off's timing of the same layout meets them (08-top-signoff.rst).
