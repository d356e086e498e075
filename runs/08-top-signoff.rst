=============================
Top sign-off runs 1, 2 and 4
=============================

Each top sign-off ran on a copy of the top's results (``-D top=...``), so
that the layout flow could go on in ``build/irc_top`` meanwhile, with the
slice's views and GDS as they stood.

Top sign-off run 1 judged the routed layout of top run 7, before its ECO. The
layout, DRC, LVS, power grid and IR checks passed on the layout itself; they
failed only because the list of open items still named them. The timing and
structure checks found what the later runs mended: 27 hold misses at FF, down
to -25.1 ps, on scan inputs and slice outputs into tap B; 20 inputs without a
port buffer; the scan lockup latch and the 12 unread AHB inputs, which
were not listed; and 15 tap registers whose clock pins reached 68.4 ps of
slew at TT. Its IR drop of 0.82% did not yet count the slices' own power,
because no slice run had judged that slice GDS. Run 2, on top run 11, was
stopped after six minutes, once it had shown a hold miss of 1.8 ps at FF and
one output without a buffer, and that the slices' pins cannot be listed
among the inserted ports.

Top sign-off run 4 judged the ECO'd layout of top run 13, after the slice's
own run (slice sign-off run 15) had passed on the same slice GDS, and its
figures were recorded in runs/signoff.csv.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1927 s
   PASS  lvs          7 of 7 items passed, 805 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.9831 % (at most 1.5), 27.9 mV at u_slice_6 (316.092, 192.51)
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 1453 pins over; worst scan_enable_buffer_0_237/A 0.7182 ns (at most 0.32)
   OPEN  gatesim      0 of 24 items passed
           fail synth/test=workload: ... irc_engine.sv:69: Assertion failed in irc_top_tb.dut.u_u_slice_0.u_engine:
           engine done without a start 73 cycles before
   OPEN  equiv        5 of 6 items passed
           fail macros: 64 of 1960 macro inputs differ from the synthesised netlist: u_slice_7/scan_in[0], ...
   OPEN  rtl          4 of 6 items passed
           error registers: 2 of 4136 registers' next states are undecided ...: u_ingress.match_slot[0], u_ingress.match_slot[1]
   SIGNOFF FAIL irc_top (not signed off): 22 passed; failed: ir, slack, clocks; open: gatesim, equiv, rtl, electrical

The slack and clocks checks failed only on their rows in the list of open
items, which named misses that this layout no longer has: setup is met by
8.4 ps at SS and hold by 5.9 ps at FF, and the worst clock-pin slew at TT is
58.7 ps. The router's own timing reads the three pin-to-pin paths from
``hresetn`` 48 ps short, the sign-off's meets them.

.. list-table::
   :header-rows: 1

   * - figure
     - top sign-off run 4
   * - setup slack at SS, hold slack at FF (ps)
     - +8.4, +5.9
   * - clock insertion at SS, skew (ps)
     - 442, 50
   * - placed cells after the ECO, of the top and of both levels
     - 19,225, 275,617
   * - power at TT (mW), slices included
     - 137.8
   * - static IR drop
     - 3.98% (limit 1.5%)
   * - DRC markers beyond the stock ones, router violations
     - 0, 0
   * - mutants caught, lines and branches covered
     - 96.7%, 100% and 98.6%

Both levels are the top and eight slices of 32,049 placed cells each, as
counted on the layouts that this run judged. The sign-off's levels check
reports 244,698 cells for both levels, but it counts the synthesized netlists
with buffers and tie cells left aside (12,274 cells at the top and 29,053 in
each slice), not the placed cells.

The IR drop is the first real figure for the top's grid, since the slices'
16.25 mW each now count: 0.288 um straps on M6 and M7 and a 40 um mesh on M8
and M9 were too thin for 130 mW of slice power fed from above. The slew misses
are those left by taking the limit repair out of the top's flow (top runs 9
and 10). The gate-level runs stop on an assertion in the slices' RTL that is
armed before the first reset, and the equivalence checks see the scan chains
that the layout threads through the slices' ``scan_in`` pins, which the
synthesized netlist ties low.

Flat timing of the routed netlists of top run 13 and the slice, each with its
own extraction, read with the slices' parasitics by instance:

.. code-block:: text

   flat_timing: func SS extracted setup_wns_ps -48.3 setup_tns_ps -59.9 hold_wns_ps 22.1 hold_tns_ps 0.0
   flat_timing: func FF extracted setup_wns_ps 70.8 setup_tns_ps 0.0 hold_wns_ps 8.1 hold_tns_ps 0.0
   flat_timing: shift SS extracted setup_wns_ps 3651.7 setup_tns_ps 0.0 hold_wns_ps 22.1 hold_tns_ps 0.0
   flat_timing: shift FF extracted setup_wns_ps 3770.8 setup_tns_ps 0.0 hold_wns_ps 8.1 hold_tns_ps 0.0
   flat_timing: 1 of 4 sessions failed

The one miss is the pair of pin-to-pin paths from ``hresetn``, as the router
reads them. Inside the slices no path misses, and hold inside a slice is no
worse flat than alone. On the same netlists the scan shift flushed a walking
one through all 16 chains (3,494 to 3,498 flops each, 55,912 in all, through
the slices' chains and the lockup latch), the four-state run found no unknown
control output after either reset, and the Vt mix is 77.6% RVT at the top and
78.6% in the slice, with no SLVT cell.

A first try at the grid (top run 14) widened the M6 and M7 straps to
0.544 um, put the M6 straps twice as close and made the M8 and M9 mesh 20 um.
The straps took so many tracks over the slices that setup at global routing
fell to -304.9 ps, and detailed routing stayed at 26 violations from its
eighth iteration on. The run was stopped after 24 minutes of detailed routing
and the grid was set back, so the figures above stand. A grid that meets 1.5%
has still to be found, most likely with the added metal on M8 and M9 and at
the slices' edges rather than over their signal tracks.
