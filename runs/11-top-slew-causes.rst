=============================================================
Slice runs 18 to 22 and top runs 19 to 24: slew at its causes
=============================================================

Top sign-off run 7 (top run 18) left the top with 672 pins on 288 nets over
the slew limit of 0.32 ns at SS, worst 0.641 ns, while its timing, drop, LVS,
DRC and gate-level runs passed. These runs sorted the nets by cause, mended
each cause where it arose, and kept the ECO for the few nets left.

The nets by cause
=================

scripts/slew_nets.tcl read the max_slew report of top sign-off run 7 on the
routed top of run 18 and sorted its nets by driver and route
(runs/data/top-run18-slew-nets.tsv, one line a net with its driver, sinks,
routed length by layer, load and worst edge).

.. list-table:: Nets over the slew limit at SS, top sign-off run 7
   :header-rows: 1
   :widths: 30 8 16 14 16 16

   * - cause
     - nets
     - routed length (um)
     - load (fF)
     - share on M6 and M7
     - worst edge (ns)
   * - slice output to its merge gate
     - 263
     - 85 to 217
     - 19.8 to 41.5
     - 95%
     - 0.641
   * - scan enable tree
     - 15
     - 177 to 402
     - 55.0 to 81.4
     - 37%
     - 0.637
   * - other top nets (repair buffers, merge gates, one tap register)
     - 10
     - 89 to 335
     - 22.7 to 60.3
     - 90%
     - 0.368
   * - tap register into slices
     - 0
     -
     -
     -
     -
   * - scan hop between slices
     - 0
     -
     -
     -
     -

A slice output runs 10 to 30 um to its merge gate on the floorplan, but
detailed routing detoured these nets over the slices around the crowded spine
(``out_data[0]`` of slice 0 went 55 um south over the slice on M7 and back).
The slice had sized its output inverters (INVx1 on ``out_data``) for the
10 fF of its old budget, and such a driver reaches 0.65 ns at 46 fF. The
scan enable tree was clustered at the scan step, before timing-driven
placement spread some clusters over 300 um, and its root sat at the mean of
its branches, 400 um from its farthest one, fed from a pin over slice 0.

Fixes
=====

Slice port loads (slice runs 18 to 21)
   The slice's constraints give each pin group the load of the top's routed
   nets with margin: 50 fF on ``out_*``, 36 fF on ``scan_out``, and a
   ``BUFx2_ASAP7_75t_R`` into 24 fF on every input. The outputs' edges are
   held to 0.2 ns, since the top's wire adds about as much over 200 um. The
   derivation is in the Jizera-IRC floorplan and clocking, section Port
   loads and edges. Slice run 18 gave the inputs the loads that reproduced
   the top's worst edges (44 to 48 fF), which left no room under the repair's
   margin: 476 pins stayed over the limit at the clock tree stage after 244
   useless input buffers. Slice run 19 took 24 fF and passed, but its
   outline had grown to 108.432 um, since the floorplan sized it afresh from
   the netlist; the outline is now fixed at the frozen 107.568 x 114.480 um.
   Slice run 20 stopped at the clock tree stage on ``scan_out[4]`` and
   ``scan_out[5]`` (0.35 ns against 0.2 ns), because the scan output buffers
   were kept from the repair; each slice repair now frees them as the top's
   do. Slice run 21 passed.

Scan pins and the scan enable's trunk (top runs 19 and 20)
   ``scan_en`` and ``scan_in`` stand on the south edge under the west strip
   (3 to 25 um), and ``scan_out`` under the east strip (3 to 7.6 um from the
   south-east corner), where rows hold buffers next to them. The scan enable
   tree is taken apart after the first legalization and built again from the
   legal places. Its root is replaced by a trunk of BUFx12f buffers from the
   pin north through the west strip and east along the spine's centre line,
   in equal hops of at most 150 um, and each first-level branch hangs on the
   nearest buffer of the trunk. Top run 19 rebuilt the tree with its old
   root, whose two eastern branches still read 1.0 and 0.8 ns. Top run 20
   added the trunk, and the scan enable left the list.

Tap registers
   No tap net broke the limit in top sign-off run 7. A tap register drives
   its four slice pins up to 109 um away, within the reach of its sized
   driver, so neither repeaters nor copies of the taps were needed, and the
   pipeline and the pin plan of the top's buses stay as they were.

Channels
   The longest wire that a buffer drives within the limit was read from every
   buffer-driven net of top run 18: about 200 um for a BUFx6f or stronger and
   150 um for a BUFx2 to BUFx5. With the slice drivers and the trunk, no net
   needed a site in a channel, so the channels keep no rows.

ECO (top runs 21 to 24)
   The ECO of top run 20 put a hold buffer on the fabric reset's input net,
   and its pin-to-pin paths to ``ahb_hreadyout``, ``ahb_hresp`` and
   ``stat_irq`` then missed setup by up to 30.6 ps. The ECO now keeps that
   net from hold repair, which mends the synchronizer's hold on its own
   branch. The ECO sizes the drivers of the nets over their limits up to the
   strongest cell of their kind, as before. Where the driver is already the
   strongest of its kind, the net is split by a BUFx12f halfway between the
   driver and its sinks. After its routing the ECO repeats the sizing,
   splitting and hold repair on the extracted wires, up to three rounds in
   all, since each routing detours a few other nets (top run 21 left 11
   pins after one such round, top run 23 none in the router's extraction).
   The sign-off still read two edges of top run 23 at 0.329 and 0.321 ns,
   so the ECO mends every edge over 300 ps.

Clock leaves (top runs 23 and 24)
   Top sign-off run 8 failed the clock slew target at TT on 21 registers of
   the egress in the tap A region (65.2 ps against 60 ps). Splitting their
   leaf buffers in two (top run 23) did not help: one split leaf stood 55 um
   west of its eight registers. The detailed placement keeps cells of no
   group out of a region, so every leaf buffer that the clock tree or the
   ECO moved to registers in the tap regions was pushed out to the region's
   edge. The ECO now lets each new or moved cell join the group of the
   region where it stands before it legalizes them (top run 24), and the
   spread of the clock arrivals at SS fell from 74.7 to 35.3 ps.

Before and after
================

.. image:: img/top-route.png
   :width: 640

The routed top of run 24, which the release build repeated byte for byte
(top run 25), drawn by flow/common/image.tcl with M1, M2, M8 and M9 hidden.
At this scale it matches the picture of top run 18: the changes lie in the
cells of the strips and the spine and in the scan pins on the south edge.


The router's figures are on its own extraction after the ECO. The sign-off
runs 8 to 10 ran the timing, clock and electrical checks alone.

.. list-table:: Top, slack and limits at SS
   :header-rows: 1
   :widths: 34 12 12 16 12 14

   * - run
     - setup (ps)
     - hold (ps)
     - pins over the slew limit
     - placed cells
     - cells the ECO sized or split
   * - top run 18, top sign-off run 7
     - +24.0
     - +10.0
     - 672
     - 21,065
     - 458
   * - top run 19, router
     - +17.1
     - +15.0
     - 12
     - 18,336
     - 252
   * - top run 20, router
     - -30.6
     - +15.1
     - 26
     - 20,120
     - n/a
   * - top run 21, router
     - +12.1
     - +15.1
     - 11
     - 20,121
     - 226
   * - top run 21, top sign-off run 8
     - +42.9
     - +6.7
     - 9 (clock slew 65.2 ps at TT)
     - 20,121
     -
   * - top run 23, router
     - +12.1
     - +15.1
     - 0
     - 20,126
     - 239
   * - top run 23, top sign-off run 9
     - +7.8
     - +7.0
     - 2 (clock slew 67.1 ps at TT)
     - 20,126
     -
   * - top run 24, router
     - +12.1
     - +15.1
     - 0
     - 20,139
     - 346
   * - top run 24, top sign-off run 10
     - +50.6
     - +6.6
     - 0 (clock slew met)
     - 20,139
     -

Top run 22 stopped in its ECO on a variable that the splitting did not
share, and the first ECO of top run 23 on a message of the timer about the
split leaves' wires, which the top's ECO now lets pass. A second ECO of top
run 23 with a single repeat left four pins over the limit and a hold miss of
0.3 ps at FF, so the repeat became up to three rounds, each with hold
repair. Top runs 23 and 24 ran the ECO stage alone on the routed database of
top run 23's earlier stages.

.. code-block:: text

   top sign-off run 7 (top run 18)
   OPEN  electrical   ... slew/func/SS: 672 pins over; worst remap9504/D 0.6406 ns (at most 0.32)
   top sign-off run 10 (top run 24)
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=1.143 setup_slack_ns=0.050625 hold_slack_ns=0.006603

The slice, with its new port drivers, passed the timing, clock, electrical
and constraint checks of slice sign-off run 22 (setup +27.2 ps, hold
+7.2 ps at the sign-off's corners), and its outline and placed cells
(33,453 after routing and the ECO) are those of slice run 21. The release
build repeats every run from an empty build folder (Release 1.0).

Not checked in these runs: the sign-off's DRC, LVS, drop and gate-level runs
on top runs 19 to 24, which the release build runs in full.
